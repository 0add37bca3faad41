pea_array_compact-02: the staging buffer in the column strips
=============================================================

Run pea_array_compact-02 is the third floorplan attempt of the derivative.
Run pea_array_compact-01 kept the whole staging buffer in the fabric region
(first branch spread over the region, second branch in a band at its bottom);
both ended global routing with setup failing (-217.8 ps and -136.4 ps after
repair), since the buffer's 512 outputs crossed the north strip towards the
SRAM halves of all four columns (row P5 of :doc:`../doc/design_review`). This
run moves each staging register into the strip between the two SRAM halves of
the column that it writes, level with its ``wd_in`` pin
(``flow/pea_array_compact/control_regions.tcl``). Staging bit n is write data
bit n mod 128 of column n / 128, so each column's strip holds 128 registers,
and only the AHB-Lite write data, the word enables and the shared control nets
cross from the fabric region.

Placement
---------

Both passes were placed in the checkout's build from the floorplan on
(``make top-place TOP_DESIGN=pea_array_compact``), on release 1.0's tile, and
judged with a trial global route of two rounds (``global_route
-congestion_iterations 2 -allow_congestion``, four threads) and the placement
report (``make top-place-report``).

In the first pass (a) the staging registers joined the strip's context output
region. That region is a fence to the detailed placer, so each register's own
three cells (the write multiplexer into D, the NAND and the inverter on QN)
and the read-back multiplexer stayed outside it, in the gaps between the
pairs and in the channel below, and their nets crossed the halves on M6. The
trial route left 401 congested cells, all over or between the halves of
columns 0 and 1 (x 80 to 200 um, y 320 to 355 um).

In the second pass (b) the strip's output region is removed before the second
global placement, and its registers and clock gate are held where the context
regions put them, with the staging registers, so that their logic can join
them. The floorplan check (``check_floorplan.py``) passes every item on the
second pass's legalized database, with the strips 29.4% to 35.7% used.

.. list-table::
   :header-rows: 1

   * - Placement
     - Legalized HPWL (um)
     - Own cells (um2)
     - Trial global route after two rounds: overflow, wire length (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - pea_array_compact-01, staging spread over the fabric region
     - 317,922
     - 19,234 (3,359.8)
     - 2,065; not read
     - +47.0
     - -17.3
   * - pea_array_compact-01, staging at the bottom of the fabric region
     - not read
     - not read
     - 1,012; 414,885
     - not read
     - not read
   * - pea_array_compact-02a, staging in the strips, output region kept
     - 291,997
     - 18,402 (3,164.2)
     - 423 (M4 291, M6 71, M2 61); 383,988
     - +54.0
     - -17.3
   * - pea_array_compact-02b, output region removed
     - 253,686
     - 17,837 (3,101.5)
     - 0; 320,933
     - +54.7
     - -17.3

Slack is the placement report's, before the tree; the hold misses at FF are
those that the tree stage repairs, as in release 1.0 (-17.4 ps at its
placement). Pass b has 1.1% SLVT cells against 2.1% in pass a.

.. image:: pictures/pea_array_compact-02a-placed.png
   :width: 320

Pass a: the staging logic and its buffers (yellow) in the gaps between the
pairs and north of the halves.

.. image:: pictures/pea_array_compact-02-placed.png
   :width: 320

Pass b: the strips between the halves hold the staging and output registers
with their logic; the fabric region keeps the AHB-Lite slave.

Build
-----

The build from pass b on runs in a clean clone at commit ``5d2fb77``, on run
14's tile (its build folder copied, so that the tile's stages are not run
again): the stages of ``make top-build TOP_DESIGN=pea_array_compact``, then
``make views-top``, the views committed, and then the sign-off run with
``--record`` beside the top's own checks. Its placement, run again from
synthesis in the clone, gave the same database as in the checkout (stage
checksum of ``3_5_place_dp`` 3b485fd21d6971fe5e38 in both, 12 threads).

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0, run 14
     - pea_array_compact-01 (second branch)
     - pea_array_compact-02
   * - tree stage (min)
     - not read
     - 45 to 60
     - 19.1
   * - hold buffers of the tree stage
     - 4,434
     - not read
     - 4,364
   * - extra rounds of global routing to no overflow
     - 4
     - 26
     - 2
   * - global-route wire length (um)
     - 467,660
     - 591,968
     - 346,888
   * - setup at SS before repair at global route (ps; endpoints)
     - not read
     - not read
     - -17.8 (10)
   * - setup at SS after repair at global route (ps; endpoints)
     - met
     - -136.4 (16)
     - +3.7 (0)
   * - hold buffers of repair at global route
     - not read
     - not read
     - 225

Figures from the clone's ``4_1_cts.log`` and ``5_1_grt.log``. The worst
endpoints before repair at global route were in the row FIFOs
(``g_row[2].u_in.unreserved[2]``, ``g_row[2].u_out.row_out_data[6]``), the
same family as in run pea_array_compact-01 but 17.8 ps short against 136.4 ps
after its repair. The boundary leaves of the tree stage ended with the worst
boundary register 40.6 ps (SS) and 42.0 ps (FF) from its tiles, before the
ECO stage's clock trim.

Detailed route and ECO stage
----------------------------

Detailed routing took 58 min 45 s at 12 threads and ended with no violation
(7,869, 1,099, 645 and 12 after its first four iterations). The ECO stage
(``5_2_eco.txt``) then read the extracted routed database:

.. code-block:: text

   routed
     slow setup 55.7 ps, hold 11.2 ps (port budgets of the slow corner)
     fast setup 254.4 ps, hold -14.9 ps (port budgets of the fast corner)
     flat boundary skew (routed) at SS: worst 54.5 ps, 336 of 4248 pairs over 30 ps
     flat boundary skew (routed) at FF: worst 54.3 ps, 20 of 4248 pairs over 30 ps
     step 2: 44 clock gates and leaves outside the aim, 68 cells swapped
     step 3: 11 leaves outside the aim, 12 shared buffers swapped
     flat boundary skew (step2) at SS: worst 25.8 ps, 0 of 4248 pairs over 30 ps
     flat boundary skew (step2) at FF: worst 41.3 ps, 3 of 4248 pairs over 30 ps
   after the swaps
     slow setup 48.1 ps, hold 7.8 ps (port budgets of the slow corner)
     fast setup 251.4 ps, hold 1.9 ps (port budgets of the fast corner)
   slew at SS: 2 of 56953 input pins over 238 ps ... after the swaps: 0 of those pins over 238 ps, worst 236.2 ps

Setup at SS ends at +48.1 ps (release 1.0: +36.9 ps) and hold at FF at
+1.9 ps (release 1.0: +1.4 ps).

Boundary skew at FF
~~~~~~~~~~~~~~~~~~~

``make boundary-skew TOP_DESIGN=pea_array_compact`` on the final database
fails at FF and passes at SS:

.. code-block:: text

   FIGURE boundary_skew_ps_SS 25.7
   FIGURE boundary_skew_over_SS 0
   FIGURE boundary_skew_ps_FF 41.3
   FIGURE boundary_skew_over_FF 3
   worst skew 41.3 ps (346.9 to 305.6): g_row[3].u_in.word_valid$_SDFFE_PN0P_/CLK to u_tile_r3_c0/s0_op_valid$_SDFF_PP0_/CLK
   worst skew 40.4 ps (346.9 to 306.5): g_row[3].u_in.word_valid$_SDFFE_PN0P_/CLK to u_tile_r3_c0/s0_res_valid$_SDFF_PP0_/CLK
   worst skew -33.3 ps (300.2 to 333.4): g_column3.u_tile_r2_c3/res_out_valid$_SDFF_PP0_/CLK to g_row[2].u_out.near_full$_SDFF_PN0_/CLK
   FAIL 3 register pairs across a tile boundary are skewed by more than 30 ps at FF, worst 41.3 ps

The clock path of ``g_row[3].u_in.word_valid`` (OpenSTA on the same netlist
and extraction, hold path reported with its clock expanded) leaves the
register tree at ``clkbuf_1_0_1_clk_core_regs`` and runs through four port-leaf
buffers (``port_leaf_6_1`` to ``_4``, all SLVT after the trim) to
``clkbuf_leaf_3_clk_core_regs``. The first stage drives the long wire from the
tree to the west margin at row 3 and takes 43.9 ps at FF against 49.2 ps at
SS; from ``clkbuf_1_0_1`` to the register the path takes 120.0 ps at FF and
151.0 ps at SS (1.26 to 1), while the path to the same point of the tree takes
201.4 ps at FF and 309.0 ps at SS (1.53 to 1), like the tiles' cell-dominated
trunk. A leaf whose delay is mostly wire is therefore balanced at SS and late
at FF, and the trim's threshold-voltage swaps, which change cell delay only,
cannot bring both corners within 30 ps. The structural step of the trim,
which would take buffers out of that chain, is off in this flow (an
incremental detailed route on release 1.0's database rerouted the whole die).
The remedy is at the tree stage, a port-leaf chain whose buffers share out the
long wire instead of standing together at its end; it has not been run.

Own checks and sign-off
-----------------------

The views (``make views-top TOP_DESIGN=pea_array_compact``) were written on
the clone's build and committed at ``cadaa6d``; the tile's views, written
again beside them, are byte-identical to ``views/pe_tile``. At that commit the
top's own checks (``make top-own-checks TOP_DESIGN=pea_array_compact``) and
the sign-off run with ``--record`` ran on the same build. A first start of
the sign-off run at ``5d2fb77``, before the views were committed, was stopped.

.. code-block:: text

   PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
   PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
   standard cells 24033 (taps and fill left out): LVT 23284, SLVT 421, RVT 328; 24 macros
   PASS cell mix
   FIGURE flat_setup_ns_func_SS 0.0481
   FIGURE flat_setup_ns_shift_SS 0.3458
   FIGURE flat_hold_ns_func_FF -0.0001   (2 endpoints)
   FIGURE flat_hold_ns_shift_FF -0.0001  (2 endpoints)
   FAIL flat timing: 4 problems
   FIGURE boundary_skew_ps_SS 25.7
   FIGURE boundary_skew_ps_FF 41.3       (3 of 4248 pairs over 30 ps)
   FAIL boundary skew: 1 problem
   pass  staging buffer: 512 registers on clk_fabric (512 wanted), 128 in the strip of column 0, ... 0 outside their column's strip []
   pass  column 0: strip between the halves 40.7% used (204.1 of 501.2 um2 of rows, at most 60%)
   floorplan targets of pea_array_compact hold

The flat hold misses are ``g_column3.u_tile_r2_c3/res_out_data[6]`` into
``g_row[2].u_out.g_entry[15].entry[6]`` (-0.1 ps) and ``g_entry[11]``
(-0.0 ps), on row 2's output FIFO, whose leaf is late at FF like
``near_full`` above.

Sign-off (excerpt of the run's output):

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.061312 ns (at most 0.05), g_row[3].u_in.in_data_q[0]$_DFF_P_/CLK at 0.543, mean 0.4817; 32 of 277 port registers over
           fail slew/func/TT: 67.068 ps (at most 60), u_ahb.seq_body[18]$_SDFFE_PN0P_/CLK; 3 of 5452 pins over
           fail port_skew/func/TT/clk_core: 0.05593 ns (at most 0.05), ...; 30 of 277 port registers over
           fail port_skew/func/FF/clk_core: 0.055079 ns (at most 0.05), ...; 29 of 277 port registers over
           fail slew/shift/TT: 67.068 ps (at most 60), u_ahb.seq_body[18]$_SDFFE_PN0P_/CLK; 3 of 5452 pins over
   PASS  routing      6 of 6 items passed

The clock-pin slew is that of ``clknet_leaf_31_clk_fabric``: its BUFx24 stands
at x 162.5 um in column 1's strip and drives 5 registers from x 59.0 um (the
fabric region) to x 254.9 um (column 2's strip). The port registers over the
limit are row 3's input FIFO's, on the port-leaf chain of row P6.

What comes next
~~~~~~~~~~~~~~~

The four misses come from the tree stage: the row FIFO port-leaf chains, whose
long first wire makes their delay mostly wire, and one ``clk_fabric`` leaf
that mixes the fabric region with the strips. The next build reruns the tree
stage with the port-leaf buffers spread along that wire and with the
``clk_fabric`` leaves kept within one region or strip, and routes again.

Verdict and record
~~~~~~~~~~~~~~~~~~

``SIGNOFF FAIL pea_array_compact (not signed off): 30 passed; failed: clocks;
not applicable: frozen, antenna, record`` (``runs/pea_array_compact-signoff-02.txt``).
The ``--record`` run wrote the derivative's 19 figures into ``runs/signoff.csv``:
setup +48.1 ps, hold +1.9 ps, power 239.99 mW (an upper estimate), routed wire
302,201 um, own cell area 3,912.76 um2, die 153,119 um2, and the bench's
latencies (9 and 4 cycles) and one complex MAC per tile per cycle. Static IR
drop: 1.22% on VDD and 1.01% on VSS. DRC, LVS, routing and the faults of the
configuration pass.
