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
