Timing closure of the tile
==========================

Stage slack
-----------

The table gives the worst setup slack of each pipeline stage of the signed-off
tile (run pe_tile-06, SS corner, func mode, with the extracted SPEF), as
printed by ``make stage-slack``. A stage is named by the prefix of its
registers. The output registers carry their port names after synthesis and are
counted as S8.

=========  =========  ==========  =============================================
Stage      Endpoints  Slack (ps)  Worst path
=========  =========  ==========  =============================================
S0         98         58.5        ``ctx_valid`` to ``s0_ctx``
S1         221        365.5       ``s0_ctx`` (register file index) to ``s1_b``
S2         389        147.5       ``s1_b`` to ``s2_alu`` (compare for MIN/MAX)
S3         281        302.7       ``s2_carry`` to ``s3_product``
S4         341        302.1       ``s3_product`` to ``s4_acc_preset``
S5         287        308.1       ``s4_acc_addend`` to ``s5_acc`` (accumulate loop)
S6         141        260.2       ``s5_round_en`` to ``s6_result_high``
S7         578        382.0       ``reset_q`` to the register file
S8         66         406.3       ``reset_q`` to the output registers
=========  =========  ==========  =============================================

Every stage is positive at SS. S0 is bound by the 600 ps input budget of the
context port and the hold padding of the inputs, not by logic depth.

Cloned registers
----------------

No register is cloned. The context register, the stall register and the reset
register each drive their loads through buffer trees built by repair, and
placed timing showed no need for a clone:

=================  ========================================  ===========================
Register           Worst placed path through its fanout      Slack at placement
=================  ========================================  ===========================
``stall_q``        ``stall`` to ``stall_q`` and the gates    131.5 ps (routed)
``s0_ctx[6:4]``    register file index to ``s1_b``           +425.6 ps (run pe_tile-04)
``reset_q``        ``reset_q`` to the S7 register file       +441.9 ps (run pe_tile-04)
=================  ========================================  ===========================

At the top, the stall, ``ctx_valid`` and tile reset registers each drive all 16
tiles from one register. The top's placed timing (run pea_array-04, +80.6 ps at
SS) did not call for a clone either.

Clocking the top
----------------

The top's core clock has three parts. The designed trunk feeds the 16 tile
clock pins, the flow's tree feeds the top's own registers and clock gates, and
the SRAM clock pins join that tree after it is built. The tile pins must lead
the top's registers by the tile's insertion delay (199 ps at SS and 114 ps at
FF), and the corners disagree on how much: the trunk and the tile are mostly
cells, while the register tree spans the die and has more wire.

Three measures bring the two sides together in run pea_array-08:

- Each column's SRAM output registers and distribution registers are placed
  in regions beside their SRAM, each with its clock gate
  (``flow/pea_array/context_regions.tcl``). Spread over three channels in run
  pea_array-07, these groups gave 182 ps of clock slew at TT.
- The top's scan chains visit each clock gate's registers in one run, so that
  few scan hops cross between branches of the tree. The tree stage then
  needed 3,673 hold buffers, against 10,167 in run pea_array-05.
- The trunk is balanced at the tree stage on the mean offset over both
  corners, and again on the extracted routed database. There the register
  side of the tree is slowed one level at a time from the clock port by RVT
  swaps, which need no new wires (``flow/pea_array/route_eco.tcl``). RVT slows
  the SS corner more than the FF corner, which is the direction in which the
  extracted offsets differ.

========================================  ===========  ===========
Boundary offset, run pea_array-08         SS           FF
========================================  ===========  ===========
Tree stage, placement estimate            +16.9 ps     -19.4 ps
Routed, extracted                         +64.6 ps     +22.4 ps
After six levels of RVT swaps             +0.1 ps      -1.2 ps
========================================  ===========  ===========

The register tree arrives about 50 ps earlier at SS on the extracted wires
than the placement estimate gives, which is why the tree stage alone cannot
hold the 30 ps window.

In run pea_array-09 the routed offset was +10.7 ps at SS and -23.2 ps at FF.
Its mean over both corners (-6.3 ps) lay within half a swap step, so no level
was swapped, and the tile pins were left 23.2 ps ahead of the register mean at
FF. Sign-off, reading the tile's Liberty views, then missed hold by 2.2 ps on
five tile-to-FIFO paths, and the flat check by 8.9 ps on 462 tile-boundary
endpoints.

Taps that fed late port registers from higher in their branch were tried at
the tree stage of run pea_array-08 and dropped. Fed directly, their long wires
loaded the branches above them and hold repair could not finish (-73.5 ps at
FF). Fed through a small buffer, they came out up to 64 ps late at SS.

From run pea_array-09 the tree stage refeeds such leaves through chains of
full-size buffers (``flow/pea_array/port_leaves.tcl``). After the trunk is
built, each leaf whose port registers arrive more than 20 ps after the mean
register arrival at SS is tried on the output of each buffer above it, up to
five levels, through a straight chain of BUFx16f at most 70 um apart, and the
feed that brings its port registers nearest the mean is kept. The chains carry
only their leaf, so the branches above see one more buffer input. In run
pea_array-09, 16 of the 36 port-register leaves were refed and the worst port
register came to 27.7 ps from the mean (placement estimate, SS); the latest
leaf's port registers had been 59.3 ps late on average. Hold repair at the
tree stage then finished. The choice is made at SS alone, and the FF corner is only seen at
sign-off.

From run pea_array-10 the choice is made at both corners: a leaf is refed when
its port registers stand more than 20 ps from the mean at either corner, and
the feed that keeps the larger of the two offsets smallest is kept. A buffer
that a refed leaf leaves without a load is removed, together with any buffer
above it that is left empty in turn (run pea_array-09 had left ``wire4828``
driving nothing). On run pea_array-09's placement the same 16 leaves were
refed, one emptied buffer was removed, and the worst port register came to
27.8 ps from the mean at SS and 18.3 ps at FF (placement estimate).

Trunk across corners
~~~~~~~~~~~~~~~~~~~~

The offset of the tile pins differs between the corners because the two sides
of the tree do not slow down alike from FF to SS. On run pea_array-09 the tile
side (trunk plus the tile's own tree) went from 386 ps at FF to 632 ps at SS,
a ratio of 1.64, and the register tree from 405 ps to 614 ps, 1.52. The trunk
then held seven LVT delay stages ahead of its root, added by the balance, and
those scale like the tile's cells. The trunk's threshold voltage moves the
ratio. Each variant below was set on run pea_array-09's tree-stage database
(``4_1_tree.odb``) by cell swaps, with placement parasitics re-estimated:

=========================================  ===========  ===========
Variant on run pea_array-09's tree         SS           FF
=========================================  ===========  ===========
As built, LVT trunk and delay stages       +18.2 ps     -18.2 ps
Delay stages SLVT                          -5.8 ps      -25.1 ps
Delay stages RVT                           +62.8 ps     -3.9 ps
Trunk buffers SLVT, delay stages LVT       -17.7 ps     -30.0 ps
Whole trunk SLVT                           -41.7 ps     -36.9 ps
Register tree levels 0 and 1 RVT           -19.5 ps     -32.6 ps
=========================================  ===========  ===========

An all-SLVT trunk slows by the same share as the register tree, so from run
pea_array-10 the trunk, its root and its delay stages are SLVT
(``flow/pea_array/clock_trunk.tcl``), and the balance on the mean of both
corners leaves the two close together. On run pea_array-09's placement the tree
stage then needed ten delay stages and ended at -0.5 ps at SS and -11.2 ps at
FF.

In run pea_array-10 the tree stage ended at +1.8 ps at SS and -9.6 ps at FF,
and the routed top at +15.5 ps and -1.6 ps (run 09: +10.7 and -23.2 ps). The
corners now differ by 17 to 19 ps on every tile, against 34 ps. The routed
trunk, however, spreads its rows: row 2 stands 24 ps after row 3 at SS, where
the placement estimate gave 0.5 ps, so the tile offsets run from +6.3 to
+30.5 ps at SS and from -9.4 to +11.8 ps at FF (``make top-tile-offsets``, run
pea_array-10b). Boundary skew, which also counts the port registers' own
spread, is 69.6 ps at SS and 46.3 ps at FF, and stays over its 30 ps.

Hold margin at the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's Liberty views are optimistic for hold on the paths from the tile
outputs into the top's registers (see Flat and hierarchical timing below): by
up to 9.3 ps at FF in run pea_array-09. From run pea_array-10 the flow gives the
clock pins of every register fed from a tile output 18 ps of hold uncertainty
instead of the clock's 8 ps (``flow/pea_array/hold_margin.tcl``), at the tree
stage, at global route and in the routed ECO stage. Sign-off keeps the SDC's
8 ps, so the margin shows only as hold slack there. On run pea_array-09's
global-routed database 2,152 registers take the margin. Global route also
repairs hold with 5 ps in hand from run pea_array-10, since the routed
extraction took up to 8 ps from paths that global route had passed.

Delay cells after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO stage can also insert delay cells ahead of the capture pins that
the threshold swaps leave short of hold, repair slew on the extracted nets, and
reroute by incremental global and detailed routing (``ECO_DELAY_CELLS = 1``).
Tried on run pea_array-09's routed database, the repair took about a minute
and legalised four new or resized cells, but the detailed router
then worked over the whole die and stopped 14 minutes in with DRT-1231, on a
scan-enable pin of ``u_store`` whose net the ECO had not touched. The stage is
therefore off in the flow, and the hold margins above stand in for it.

Where a hold path has no buffer left to swap and its launching register is
already RVT, the ECO stage makes the capture register's clock earlier instead:
its leaf buffer and the port-leaf chain above it are swapped to SLVT, which
shares their footprint, and put back if setup at SS would go negative. In run
pea_array-10 three row 0 output registers were left at -1.7 ps, with their
port-leaf clock 44 ps after the register mean at FF. On run 10's routed
database this swap of three clock buffers, and four more rounds of RVT swaps,
brought hold to +0.1 ps in the flow and +0.076 ps in sign-off (run
pea_array-10b). The rounds now count paths within 1 ps of hold.

Flat and hierarchical timing
----------------------------

Sign-off times ``pea_array`` on the tile's Liberty views, and ``make flat-timing`` times it flat with the
tile's routed netlist and SPEF. ``make -f scripts/correlation.mk timing-correlation`` compares the two on
the same endpoints in func mode, one corner a session: flat as ``make flat-timing`` reads it, flat with
the port budgets computed as sign-off computes them, and on the views as sign-off reads them (openroad,
routed database). Paths into a tile are matched at the tile input pin. The figures below are from run
pea_array-09, in ps, as the worst slack over the endpoints that both runs time.

.. list-table:: Hold at FF and setup at SS, run pea_array-09
   :header-rows: 1

   * - Class
     - Hold flat
     - Hold flat, sign-off budgets
     - Hold views
     - Setup flat
     - Setup flat, sign-off budgets
     - Setup views
   * - Top register into top register
     - +0.5
     - +0.5
     - +0.5
     - +95.9
     - +95.9
     - +95.9
   * - Top register into output port
     - +47.4
     - +47.4
     - +47.4
     - +302.6
     - +294.7
     - +294.7
   * - Input port into top register
     - -16.1
     - +1.9
     - +1.9
     - +12.8
     - +20.7
     - +20.7
   * - Tile output into top register
     - -8.9
     - -8.9
     - -2.2
     - +366.1
     - +366.1
     - +365.9
   * - Top register into tile input
     - +88.2
     - +88.2
     - +98.4
     - +32.2
     - +32.2
     - +146.1
   * - Input port into tile input
     - +36.7
     - +56.0
     - +70.5
     - +179.7
     - +187.6
     - +199.0
   * - Tile into tile
     - +80.7
     - +80.7
     - +104.3
     - +594.5
     - +594.5
     - +606.5

Paths that touch no tile agree within 0.8 ps. The flat hold misses on input ports (134 endpoints, worst
-16.1 ps) come from the port budgets alone. The SDC places them at the register nearest the mean clock
arrival, and ``at_mean_arrival`` leaves out block masters only when it runs in openroad. In the flat
``sta`` session the mean therefore also counts the tiles' 38,464 flops, and the reference pin moves into
a tile, 19.2 ps earlier on the early edge at FF. With the mean taken over the top's own registers, the
flat figures equal sign-off's within 0.1 ps.

Across the tile boundary the views are optimistic at FF in every class. The median difference is 7.7 ps
on tile outputs into top registers, 10.4 ps on top registers into tile inputs and 22.8 ps tile into
tile. Measured on the tile alone, this comes from the views as ``write_timing_model`` writes them:

* the setup and hold arcs carry none of the 5% derates, which costs 10.1 to 10.9 ps of hold requirement at FF
  and about 20 ps of setup requirement at SS;
* the clock-to-output arc carries the late derate in the fast view too, so a hold check at the top sees
  159.0 ps where the flat early value is 151.4 ps (``res_out_data[2]`` of ``u_tile_r3_c3``);
* the views were written with an ideal clock edge, while the tile clock pins see 28 to 37 ps at FF and
  46 to 48 ps at SS, which moves the tile's internal clock by 7 to 11 ps;
* all arcs are scalar in the input transition.

The five endpoints that sign-off reports at -2.2 ps are at -8.9 ps flat. A hold margin at the tile
boundary must cover 9.3 ps on tile outputs into top registers, 16.4 ps on top registers into tile inputs
and 26.9 ps from tile to tile, which are the largest flat-minus-views differences at FF.

At SS the views are optimistic for setup into the tiles by 26 ps in the median and by up to 123.3 ps on
the context pins of the row 3 tiles, where a context net reaches ``u_tile_r3_c2/ctx_data[18]`` with a
1041.7 ps transition. No class misses setup in either run. Sign-off checks no transition at the tile
pins, because the views carry no limit there.

Shift mode and the typical corner were not compared.

Known timing risks
------------------

Four risks were named before the design was planned: the single-cycle
accumulate loop at 62% utilization, the fan-out of the context register and the
stall inside the tile, the fan-out of the context and the stall to 16 tiles at
the top, and the fixed latencies, which leave no stage free to absorb a long
path. This section gives the worst path of each class on the signed-off tile
(run 09 build, netlist identical to run pe_tile-06) and on run pea_array-09.

Setup is at SS and hold at FF, in ``func`` mode, from OpenSTA sessions with one
corner loaded a session, the flow's SDC (``flow/pe_tile/pe_tile_func.sdc``,
``flow/pea_array/pea_array_func.sdc``) and each level's extracted
``6_final.spef``. Three views are used:

* tile: the routed tile alone;
* top: the routed top with the tile's Liberty views, which is how sign-off
  times it (its worst slacks, +20.7 ps setup and -2.2 ps hold, are reproduced
  exactly);
* flat: the routed top with the tile's netlist and SPEF in each of the 16
  instances.

Placed figures come from each level's ``3_place.odb`` of the same build, with
parasitics estimated from placement and ideal clocks. Sign-off's own timing
reports list the five worst paths of each path group. Two of them fall in these
classes, the tile's ``ctx_valid`` to ``s0_ctx[24]`` (+58.5 ps) and the top's
tile-to-FIFO hold path (-2.2 ps), and the sessions give the same figures.

Accumulate loop
~~~~~~~~~~~~~~~

The loop is the 40-bit register ``s5_acc`` of each pair, its adder with the
addend ``s4_acc_addend``, and the select between the sum and ``s4_acc_preset``.
The carry from PE0's slice runs into PE1's within each pair.

==============  ======  =====================================================  ========
View            Check   Worst path                                             Slack
==============  ======  =====================================================  ========
tile            setup   ``g_pair[0]`` ``s4_acc_addend[4]`` to ``s5_acc[35]``   +308.1 ps
tile            setup   loop, ``g_pair[0]`` ``s5_acc[5]`` to ``s5_acc[35]``    +319.8 ps
tile            hold    ``g_pair[0]`` ``s4_acc_preset[13]`` to ``s5_acc[13]``  +17.6 ps
tile            hold    loop, ``g_pair[1]`` ``s5_acc[35]`` to itself           +53.3 ps
flat            setup   the same path in every instance                        +308.1 ps
flat            hold    the same path in every instance                        +17.6 ps
tile, placed    setup   loop, ``g_pair[1]`` ``s5_acc[8]`` to ``s5_acc[36]``    +323.4 ps
==============  ======  =====================================================  ========

The worst loop path passes 13 cells (537 ps from QN to D at SS). Its capture
register sits on another leaf of the pair's S5 gated tree than its launch
register and is clocked 30 ps earlier. All 16 instances give the same
slack to within 0.1 ps in the flat view, since both ends of the path are inside
one tile.

.. image:: ../runs/pictures/pe_tile-09-accumulate.png

The accumulator registers of pair 0 (red) sit in the south-west quarter and
the middle of the tile, and those of pair 1 (orange) along the north-east edge,
each beside its own operand registers (green). The cells of the worst loop path are black and those of the
worst addend path blue.

No register of the loop was cloned. The launching bit of the worst loop path,
``s5_acc[5]``, drives five loads (its adder, the round lane and the scan
chain), so there is no fan-out to split, and the class keeps 308 ps at SS.

Context register and stall inside the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stall register ``stall_q`` reaches only the clock gates: 41 enables, one
for each stage and PE, and the next flop of its scan chain. The 32 bits of
``s0_ctx`` reach 185 endpoints, the widest bit (``s0_ctx[4]``, the register file
index) 66. The reset register ``reset_q`` reaches 2,444 endpoints.

==============  ======  =========================================================  ========
View            Check   Worst path                                                 Slack
==============  ======  =========================================================  ========
tile            setup   ``ctx_valid`` port to ``s0_ctx[24]``                       +58.5 ps
tile            setup   ``s0_ctx[5]`` to ``g_lane[2]`` ``s1_b[6]``                 +365.5 ps
tile            setup   ``stall`` port to ``stall_q``                              +131.5 ps
tile            setup   ``stall_q`` to the S2 clock gate of lane 0                 +401.1 ps
tile            setup   ``reset_q`` to ``g_lane[1]`` ``s4_value[14]``              +311.0 ps
tile            hold    ``ctx_valid`` port to ``s0_ctx[12]``                       +20.2 ps
tile            hold    ``stall`` port to ``stall_q``                              +23.5 ps
tile            hold    ``s0_ctx[1]`` to ``s1_sat_en``                             +31.3 ps
tile            hold    ``reset_q`` to a lane 3 register file entry                +61.0 ps
tile            hold    ``stall_q`` to the S6 clock gate of pair 1                 +141.8 ps
flat            setup   ``s0_ctx`` and ``stall_q`` of the worst instances          +365.5 / +400.6 ps
flat            hold    ``s0_ctx`` and ``stall_q`` of the worst instances          +31.3 / +140.7 ps
tile, placed    setup   ``s0_ctx``, ``stall_q``, ``reset_q`` to their loads        +425.6 / +583.7 / +401.1 ps
==============  ======  =========================================================  ========

The tile's worst setup path overall is the context input, and it is set by the
600 ps input budget and by hold padding, not by the fan-out. Five hold buffers
lie between ``ctx_valid`` and ``s0_ctx[24]``, which give 263 ps from pin to D
at SS.

.. image:: ../runs/pictures/pe_tile-09-context-stall.png

``s0_ctx`` (red) is placed along the north edge beside the context pins, the
S1 operand registers (blue) in the west half, and the 41 clock gates (black)
across the PEs. Cells of the worst context paths are drawn in yellow-green.

No register was cloned. Each of the three registers drives its loads through a
buffer tree built by repair, and the placed tile showed +401 ps or more
through each of them, which the routed tile keeps above +300 ps.

Context and stall to the 16 tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One register each drives the stall (``u_flow.tile_stall``, 16 tile pins
through 8 buffers), the context valid (``u_dist.context_valid``, 16 pins
through 7 buffers) and the tiles' reset (``u_core_reset.rst_n``, 221 endpoints
through 40 buffers). The context data needs no fan-out: each of the 512
distribution registers ``u_dist.g_column[c].column_data`` drives one pin of one
tile, but from the strip between its SRAM and row 0.

===========  =====  =================================================================  ====================================
View         Check  Worst path                                                         Slack
===========  =====  =================================================================  ====================================
top          setup  ``column_data[114]`` of column 2 to ``u_tile_r3_c2/ctx_data[18]``  +155.5 ps
top          setup  ``context_valid`` to ``u_tile_r3_c0/ctx_valid``                    +216.7 ps
top          setup  ``tile_stall`` to ``u_tile_r3_c0/stall``                           +309.2 ps
top          setup  ``rst_n`` to ``g_column3.u_tile_r3_c3/rst_core_n``                 +146.1 ps
top          hold   column 1 ``column_data[17]`` to ``u_tile_r0_c1/ctx_data[17]``      +116.5 ps
top          hold   ``context_valid``, ``tile_stall``, ``rst_n`` to the tiles          +148.0 / +156.1 / +192.5 ps
flat         setup  ``column_data[114]`` of column 2 to ``u_tile_r3_c2/s0_ctx[18]``    +32.2 ps
flat         setup  ``context_valid`` to ``u_tile_r3_c0/s0_ctx[24]``                   +185.7 ps
flat         setup  ``tile_stall`` to ``u_tile_r3_c0/stall_q``                         +279.0 ps
flat         setup  ``rst_n`` to ``g_column3.u_tile_r3_c3/reset_q``                    +120.7 ps
flat         hold   ``column_data`` to ``u_tile_r0_c1/s0_ctx[17]``                     +102.3 ps
flat         hold   ``tile_stall`` to ``u_tile_r0_c2/stall_q``, ``rst_n`` to a tile    +144.8 / +181.6 ps
top, placed  setup  context data, valid, stall and reset to the tile pins              +337.2 / +204.6 / +317.2 / +114.3 ps
===========  =====  =================================================================  ====================================

The context data of tile row 3 is the weak part of this class. Repair placed
a repeater for every context net of rows 1 and 2 at the north edge of its row
(y 225.7 to 226.3 um and 150.9 to 152.6 um), but the 128 nets of row 3 are
driven from the north strip (drivers at y 299.4 to 338.3 um), a median of 243
um and at most 282 um from their pins. The worst one is driven by an INVx3
(``_18317_``) into 56.1 fF, with 341.7 ps of wire delay and a transition of
1,041.7 ps at the tile pin at SS. At SS 35 of row 3's pins exceed 320 ps and 59
exceed the tile's own 250 ps, against at most 109.8 ps in rows 0 to 2.

The tile's Liberty view gives ``ctx_data`` constant setup and hold
constraints and no transition limit, so sign-off sees neither the transition
nor its effect inside the tile. The flat view gives this path +32.2 ps where
the Liberty view gives +155.5 ps, and it is then the worst S0 path of the
array. The placement estimate gave these pins +337.2 ps, which is why repair
added no repeater there.

.. image:: ../runs/pictures/pea_array-09-context-drivers.png

Tiles are blue and the SRAMs red. The SRAM output registers (teal) and the
column distribution registers (green) sit in the north strip. The drivers of
the context nets are marked by 4 um squares, orange for rows 0 to 2 and black
for row 3, to make them visible at this scale.

No register was cloned. The stall, context valid and reset registers keep at
least +120.7 ps at SS in every view, and at least +144.8 ps at FF. Cloning
would not help the row 3 context data, since each net has one load. It needs a
repeater near row 3, as the other rows have, and the same for ``ctx_valid``,
whose row 3 pins reach 323.7 ps.

Fixed latencies
~~~~~~~~~~~~~~~

The tile latency is fixed at 9 cycles and the context latency at 4, so that
kernel schedules stay static. A path on either chain cannot be given an extra
stage, and each stage must close in one cycle.

The tile's stages at SS, from ``make stage-slack`` on the signed-off tile
(``build/own_checks/pe_tile/stage_slack.txt`` of the run 09 build, identical
to the table of run pe_tile-06 above), with the worst of the 16 instances in
the flat view of run pea_array-09:

=====  =========  ==========  ===========  ==========  =====================================================
Stage  Endpoints  Tile setup  Flat setup   Flat hold   Worst path in the tile
                  SS          SS           FF
=====  =========  ==========  ===========  ==========  =====================================================
S0     98         +58.5 ps    +32.2 ps     +88.2 ps    ``ctx_valid`` to ``s0_ctx[24]``
S1     221        +365.5 ps   +365.5 ps    +27.6 ps    ``s0_ctx[5]`` to ``g_lane[2]`` ``s1_b[6]``
S2     389        +147.5 ps   +147.5 ps    +9.3 ps     ``s1_b[3]`` to ``s2_alu[9]`` (lane 0)
S3     281        +302.7 ps   +302.7 ps    +10.6 ps    ``s2_carry[10]`` to ``s3_product[30]`` (lane 2)
S4     341        +302.1 ps   +302.1 ps    +12.0 ps    ``s3_product[1]`` to ``s4_acc_preset[13]`` (pair 1)
S5     287        +308.1 ps   +308.1 ps    +13.8 ps    ``s4_acc_addend[4]`` to ``s5_acc[35]`` (pair 0)
S6     141        +260.2 ps   +260.1 ps    +16.3 ps    ``s5_round_en`` to ``s6_result_high[3]`` (pair 0)
S7     578        +382.0 ps   +381.5 ps    +17.3 ps    ``reset_q`` to a lane 1 register file entry
S8     66         +406.3 ps   +405.8 ps    +15.5 ps    ``reset_q`` to ``op_out_data[29]``
=====  =========  ==========  ===========  ==========  =====================================================

Flat hold counts data inputs only, and the flat S0 setup figure is the row 3
context path described above.

The context path at the top, from the sequencer's address to the tiles:

============================================  ==========  ==========
Segment                                       Setup SS    Hold FF
============================================  ==========  ==========
any path into the SRAM pins                   +95.9 ps    +6.0 ps
SRAM output to its output register            +421.7 ps   +102.5 ps
output register to distribution register      +408.2 ps   +7.0 ps
distribution register to the tile pins        +155.5 ps   +116.5 ps
flow decision into ``decision_q``             +469.9 ps   +58.6 ps
``decision_q`` to ``tile_stall``              +820.9 ps   +34.8 ps
``advance`` to its 66 loads                   +209.0 ps   +42.7 ps
============================================  ==========  ==========

The worst SRAM setup path is the core reset into the address of SRAM 0, and
the worst hold path is ``address_valid`` into ``ce_in`` of SRAM 2. Both
involve the SRAM's typical-only model and are estimates.

Worst slack by unit at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run pea_array-09, top view, every endpoint including scan inputs. A path that
starts or ends at a tile pin counts as tile boundary, and one that starts or
ends at an SRAM pin as a context SRAM path, whichever unit its other end is in.

=========================  =========  ===========  ==========================================================  =========  ===========================================================
Unit                       Endpoints  Setup SS     Worst setup path                                            Hold FF    Worst hold path
=========================  =========  ===========  ==========================================================  =========  ===========================================================
row input buffers          2,744      +161.1 ps    ``rst_n`` to row 3 ``write_pointer[2]``                     +3.3 ps    ``row_in_data[24]`` to row 0 ``in_data_q[24]``
row output FIFOs           2,596      +20.7 ps     ``row_out_ready[1]`` to row 1 ``row_out_data[14]``          +1.4 ps    row 1 ``g_entry[3].entry[9]`` to ``row_out_data[9]``
sequencer                  353        +245.7 ps    row 3 ``near_full`` to ``address[2]``                       +0.5 ps    ``inner_repeat[3]`` to ``inner_count[3]``
AHB                        1,351      +689.9 ps    ``u_command.verdict`` to ``ahb_hreadyout``                  +1.9 ps    ``ahb_haddr[9]`` to ``data_word[7]``
context SRAM paths         1,104      +95.9 ps     ``rst_n`` to SRAM 0 ``addr_in[4]``                          +6.0 ps    ``address_valid`` to SRAM 2 ``ce_in``
tile boundary              3,776      +146.1 ps    ``rst_n`` to tile (3, 3) ``rst_core_n``                     -2.2 ps    tile (3, 3) ``res_out_data[2]`` to row 3 ``g_entry[15].entry[2]``
context store registers    516        +259.7 ps    ``scan_in[16]`` to column 3 ``captured[66]`` (SI)           +3.2 ps    the same path
context distribution       1,030      +296.8 ps    ``advance`` to the column 3 clock gate                      +5.6 ps    a scan hop between ``column_data`` bits
flow control               10         +235.0 ps    ``array_stall`` to ``stall_q``                              +16.1 ps   a scan hop into ``stall_q``
crossings                  29         +590.8 ps    ``rst_n`` to ``u_command.armed``                            +12.5 ps   the running synchronizer's scan hop
=========================  =========  ===========  ==========================================================  =========  ===========================================================

The tile boundary's hold miss is the open sign-off item of run pea_array-09.
Flat, the same boundary misses by 8.9 ps on 462 endpoints (``make flat-timing``).
