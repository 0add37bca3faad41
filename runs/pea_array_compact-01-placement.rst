pea_array_compact-01: placement of the derivative
=================================================

Run pea_array_compact-01 is the first build of the derivative, on release
1.0's tile (run 14's build) and commit 11db5b5 onward. Its placement took
three passes. Each pass ran the flow from the floorplan
(``make top-place TOP_DESIGN=pea_array_compact``), and the floorplan itself
was generated once more after the first, when the core region was moved up to
the SRAMs' row halo, where it had overlapped the distribution strip's regions
of columns 1 and 2 by 1.6 um.

In the first pass the two control regions were made fences, like the context
regions. The detailed placer failed (DPL-0036) after 7 min 34 s. With no
control region it legalized the same placement in 132 s, and with the core
region alone it failed within seconds. A fence bars every other cell, and
global placement had put the AHB logic, the sequencer's logic and their
buffers among the registers that were moved in. The regions became
placement targets: each group is moved into its box after global placement and
legalized there.

The second pass placed legally, but only the registers had been moved. Their
input logic stayed where global placement had left it, near the SRAM columns,
so each staging bit crossed the north strip twice (P1 in
:doc:`../doc/design_review`). A trial global route of the placed database (two
rounds, ``-allow_congestion``) gave the overflow below. The third pass holds the
moved registers and runs global placement once more from the present
positions, which draws their logic back.

.. list-table::
   :header-rows: 1

   * - Pass
     - Legalized HPWL (um)
     - Own cells (um2)
     - Global-route overflow after two rounds
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - release 1.0, run 14
     - not read
     - 18,432 (3,207.0)
     - none left after four rounds
     - +57.5
     - -17.4
   * - 2, registers moved
     - 557,405
     - 23,369 (3,673.6)
     - 48,915 (M4 29,486, M2 11,641, M6 7,590)
     - +48.1
     - -16.2
   * - 3, logic drawn back
     - 317,922
     - 19,234 (3,359.8)
     - 2,065 (M4 1,443, M2 343, M6 279)
     - +47.0
     - -17.3

Slack is the placement report's (``make top-place-report``), before the tree.
The third pass has 2.3% SLVT cells against 14.3% in the second, since fewer long
nets needed repair. The 128 row 3 context repeaters are all at y 79.92 um, in
the channel above row 3.

The floorplan check (``flow/pea_array_compact/check_floorplan.py``) passes
every item on the third pass's global placement and fails one on its legalized
database: 14 of the 670 fabric registers, all staging registers at the
region's east edge, came out of legalization up to 1.3 um outside the box. The
registers are now spread 2.16 um inside each box (``control_regions.tcl``),
which takes effect from the next placement. The tree stage of this run
started from the third pass as it stands.

.. image:: pictures/pea_array_compact-01b-placed.png
   :width: 320

Second pass: buffers (yellow) of the staging and sequencer logic fill the north
strip between the SRAM halves.

.. image:: pictures/pea_array_compact-01-placed.png
   :width: 320

Third pass: that logic sits with its registers at the north end of the west
margin and in the pocket between the pairs of columns 1 and 2.

Release 1.0 with the changed scripts
------------------------------------

The floorplan generator, macro placement, power grid and context regions are
shared with release 1.0, so its top was placed again from its synthesis with
the scripts of commit 11db5b5 (``make top-place`` into a scratch folder, tile
of run 14). Every stage's checksum, as the flow prints it, equals run 14's.

==========================  ====================
Stage                       Checksum (run 14 and this one)
==========================  ====================
2_1_floorplan               1916432a9f96fdaa72ce
2_2_floorplan_macro         2a5a04467bbb97354b89
2_3_floorplan_tapcell       e7993f20bde601c1a0f4
2_4_floorplan_pdn           5ccc81183bd82fc5c9b4
3_1_place_gp_skip_io        5ccc81183bd82fc5c9b4
3_2_place_iop               5ccc81183bd82fc5c9b4
3_3_place_gp                036d6551f0a9fa9d32dd
3_4_place_resized           39311ae7d2fcf130dc29
3_5_place_dp                f10c8b79dc159dee88b3
==========================  ====================

The ECO stage is shared as well (``route_eco.tcl`` and ``clock_trim.tcl`` take
the derivative's settings from its configuration). It was run again on run
14's routed top (``do-5_3_fillcell`` into a scratch folder, with the scripts
of commit 81c4e20): its database's checksum (5623ded71b1baaabec40) and its
report (``5_2_eco.txt``) equal run 14's. The tree stage and routing use no
changed script, and the later stages were not run again.

Tree stage and global route
---------------------------

The tree stage ran on the third placement pass as the release's scripts
build it (trunk, port leaves, balance and boundary leaves). The global route
that followed converged, but its timing did not.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0, run 14
     - pea_array_compact-01
   * - setup at SS after the tree stage (ps)
     - +30.3
     - +7.1
   * - hold at FF after the tree stage (ps)
     - -7.2
     - -10.5
   * - hold buffers of the tree stage
     - 4,434
     - 509 (RSZ-0064, not all within margin)
   * - extra rounds of global routing to no overflow
     - 4
     - 21
   * - global-route wire length (um)
     - 467,660
     - 557,904
   * - slew violations found by repair at global route
     - 22
     - 392 (821 buffers inserted)
   * - setup WNS in repair at global route (ps)
     - met
     - -499.2 at the start, -217.8 when the stage was stopped

The worst endpoints were ``ctx_data`` pins of the column 0 tiles. A global
route of the tree stage's database in a scratch session, with the flow's
settings, gave -90.3 ps before repair at ``u_tile_r2_c0/ctx_data[20]``. Its
launch register, ``u_dist.g_column[0].column_data[84]``, was clocked at 825.8
ps against 589.1 ps at the tree stage, and its data took 549.8 ps to the pin
against 316.8 ps, while the tile's clock pin moved by 5.7 ps. Column 0's
distribution gate and both of its SRAM halves hung on one clock leaf
(``clknet_leaf_8_clk_core``, 77 fF at the tree stage), because the tree builder
clustered its macro sinks, the clock gates, up to 129.6 um apart. That leaf and
the context nets below it run through the north strip beside the fabric region,
where the staging buffer's 512 nets cross towards the SRAMs, and global routing
lengthened them there.

A trial with M6 given its whole capacity over the SRAM halves and the tiles
(``set_global_routing_region_adjustment`` 0) did not converge in 30 rounds
(GRT-0116), so the congestion is not M6 over the halves alone. The next tree
stage clusters the macro sinks within 30 um (``CTS_ARGS`` of the derivative),
so that each gate in the strip gets a leaf beside it.

Second branch: macro leaves within 30 um, staging registers at the bottom
-------------------------------------------------------------------------

A second branch of the run was placed again from the floorplan with both
changes (staging registers in the bottom 13.5 um of the fabric region, 2.16 um
inset, commit dd40f88), built its tree with macro sinks clustered within 30 um,
and was globally routed, in a scratch folder beside the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - first branch
     - second branch
   * - legalized HPWL (um)
     - 317,922
     - 323,990
   * - setup at SS at placement (ps)
     - +47.0
     - +36.1
   * - setup at SS, hold at FF after the tree stage (ps)
     - +7.1, -10.5
     - +12.9, -17.2
   * - extra rounds of global routing to no overflow
     - 21
     - 26
   * - global-route wire length (um)
     - 557,904
     - 591,968
   * - slew repair at global route
     - 392 violations, 821 buffers
     - 1,081 buffers in 506 nets
   * - setup WNS in repair at global route, start and end (ps)
     - -499.2, -217.8 (stopped), 194 endpoints
     - -404.1, -136.4, 16 endpoints left

The second branch halves the failing endpoints and ends repair 81 ps closer,
but global routing still takes more rounds than in the first, and its wire is
longer. Its worst endpoints at the end of repair are the ``unreserved``
registers of the row input buffers (row 3 at the end), whose paths run from
the flow control in the core region across the die. Detailed routing was not
started on either branch, since neither met timing at global route.

The staging buffer is the cause that remains. Its registers are loaded 32 bits
at a time from ``ahb_hwdata``, and each column's 128 bits go to that column's
halves only. In the fabric region all 512 outputs cross the strip; placed with
their columns, only the 32 write-data bits and their enables would. The plan
puts the whole fabric side, staging buffer included, at the north end of the
west margin (K1), so moving the staging registers to their columns is a change
to the plan, listed as P5 in :doc:`../doc/design_review`, and the next attempt
of the derivative.
