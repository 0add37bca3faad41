Timing closure of the tile
==========================

Stage slack
-----------

The table gives the worst setup slack of each pipeline stage of the signed-off
tile (run pe_tile-10, SS corner, func mode, with the extracted SPEF), as
printed by ``make stage-slack`` in that run. The release run 14 rebuilt the
same tile and printed the same table. A stage is named by the prefix of
its registers. The output registers carry their port names after synthesis and
are counted as S8.

=========  =========  ==========  =============================================
Stage      Endpoints  Slack (ps)  Worst path
=========  =========  ==========  =============================================
S0         98         90.0        ``ctx_valid`` to ``s0_ctx``
S1         221        374.7       ``s0_ctx`` (register file index) to ``s1_b``
S2         389        132.4       ``s1_b`` to ``s2_alu`` (compare for MIN/MAX)
S3         281        316.6       ``s2_carry`` to ``s3_product``
S4         341        295.9       ``s3_product`` to ``s4_acc_preset``
S5         287        306.8       ``s4_acc_addend`` to ``s5_acc`` (accumulate loop)
S6         141        171.4       ``s5_fuse`` to ``s6_result_low``
S7         578        303.2       ``reset_q`` to the register file
S8         66         346.9       ``reset_q`` to the output registers
=========  =========  ==========  =============================================

Every stage is positive at SS. S0 is bound by the 600 ps input budget of the
context port and the hold padding of the inputs, not by logic depth. The same
report gives +157.2 ps into ``stall_q`` and +111.9 ps into ``reset_q``.

Cloned registers
----------------

No register is cloned. The context register, the stall register and the reset
register each drive their loads through buffer trees built by repair, and
placed timing showed no need for a clone:

=================  ========================================  ===========================
Register           Worst placed path through its fanout      Slack at placement
=================  ========================================  ===========================
``stall_q``        ``stall`` to ``stall_q`` and the gates    +157.2 ps (routed, run pe_tile-10)
``s0_ctx[6:4]``    register file index to ``s1_b``           +390.4 ps (run pe_tile-10)
``reset_q``        ``reset_q`` to the S7 register file       +375.1 ps (run pe_tile-10)
=================  ========================================  ===========================

At the top, the stall, ``ctx_valid`` and tile reset registers each drive all 16
tiles from one register. The top's placed timing (run pea_array-10, whose
placement run 10b keeps) did not call for a clone either. Its worst placed
path is +57.5 ps at SS on a row input buffer, and the paths from these three
registers keep +204.7 ps (context valid), +279.5 ps (stall) and +239.2 ps
(reset) at the tile pins.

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

From run pea_array-16 a level that brings a leaf's port registers early is
also tried with one and two more buffers in its chain. In run pea_array-15 the
row 3 output FIFO's leaf (``clknet_leaf_42_clk_core_regs``) had the choice of
+26.2 ps one level up and -29.3 ps two levels up, kept the first, and its
``near_full`` register was 35.0 ps after the tile that feeds it at FF once
routed. On the same placement (run pea_array-16) that leaf's port registers,
three of row 2's output FIFO, came to +8.7 ps, and 14 leaves were refed, with
the worst port register 26.2 ps from the mean at SS and 23.9 ps at FF
(placement estimate). The leaf's one boundary register, row 3's
``near_full``, was left +49.7 ps (SS) and +41.8 ps (FF) later than its tile
target on the same estimate, and the boundary-leaf step could not move it,
since the chain buffers above its leaf are held (section Boundary splits).

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins leave the flow's tree before it is built
(``flow/pea_array/cts_prepare.tcl``) and ``clock_trunk.tcl`` hangs each on the
ungated register leaf whose buffer is nearest. In run pea_array-15 that buffer
stood 92.9 um from column 0's pin, the pin saw a 207 ps edge at FF, and the
routed pin arrived 117.6 ps after the register that drives its address. Hold
at ``addr_in[1]`` missed by 15.8 ps after the ECO stage's swaps, since the
tree stage's repair had judged it on the placement estimate. Column 3's SRAM
hung on a leaf of the macro tree, 106 ps before the register mean at SS.

From run pea_array-16 each SRAM clock pin has a BUFx12f of its own beside the
pin (``flow/pea_array/sram_leaves.tcl``), fed through a chain of BUFx16f at
most 70 um apart, as the port leaves are. The four ungated register leaves
nearest the pin and up to three buffers above each are tried, each with up to
two more buffers in its chain where it brings the pin early, and the feed that
keeps the pin nearest the register mean at both SS and FF is kept. A source
whose own output is more than 150 ps early at both corners is left out.

=====================  ==========================  ==========================
Run pea_array-16,      On the nearest leaf         On its own buffer
placement estimate     (SS / FF)                   (SS / FF)
=====================  ==========================  ==========================
Column 0               +42.9 / +48.0 ps            -0.5 / -8.6 ps
Column 1               +37.8 / +35.2 ps            +13.3 / -6.0 ps
Column 2               +48.6 / +44.2 ps            +6.2 / -5.0 ps
Column 3               -99.6 / -17.0 ps            +5.2 / -6.7 ps
=====================  ==========================  ==========================

Routed and extracted, run pea_array-16's worst hold at FF before any swap was
-8.5 ps (run 15: -30.6 ps), one round of RVT swaps brought it to +1.1 ps, and
flat timing passes at +1.09 ps. The feeds do not cure row 3's ``near_full``,
which shares a port leaf (above), and that register stays 38.5 ps from the
tile that feeds it at FF (run 15: 35.0 ps).

A last, optional step of the ECO stage (``ECO_REROUTE``) enlarges buffers that
still drive a pin over the slew aim and moves a top register whose boundary
pairs stay over 30 ps to a better leaf within 80 um, then routes the touched
nets again. Tried on run 16's routed top (run pea_array-16e), the detailed
router worked over the whole die as in run pea_array-12u (1,757 violations
after its first pass, 1,743 after the next, about 20 minutes each) and was
stopped as not converging. The step is off.

Boundary splits
~~~~~~~~~~~~~~~

A leaf that clocks boundary registers and port registers together hangs below
the port-leaf chain built for the port registers, whose buffers are held, so
the boundary-leaf passes find no buffer further up to feed it from. The tree
stage therefore ends the boundary-leaf step with a split
(``flow/pea_array/boundary_leaves.tcl``): the boundary registers of an
ungated leaf that is still more than 20 ps from its tiles at the worse corner,
and that clocks other sinks too, move to a BUFx16f of their own at their
centroid. It is fed from the leaf's input or from one of up to eight buffers
above it, held ones included, through a chain laid as ``port_leaves.tcl`` lays
it, and the feed that brings the registers nearest their tiles is kept if it
gains at least 5 ps. A feed that comes out early is also tried with up to
three more buffers in its chain, since the buffers above a leaf lie about
25 ps apart at SS and a leaf's boundary registers can want a time between two
of them. Run pea_array-17 (``a5ace56``) made its splits without those extra
buffers; run pea_array-20 (``0277819``) made them with them.

==============================  =======================  =======================
Leaf (registers)                Run 17: before, split    Run 20: before, split
                                (SS / FF)                (SS / FF)
==============================  =======================  =======================
``clknet_leaf_29`` (4)          +32.5 / +27.3,           +32.5 / +27.3,
                                -14.5 / -4.0 ps          +1.8 / +5.1 ps
``clknet_leaf_43`` (9, row 3)   +26.9 / +27.8,           +26.9 / +27.8,
                                none gained 5 ps         +6.7 / +7.5 ps
``clknet_leaf_42`` (1, row 3)   +57.3 / +47.4,           +54.9 / +45.9,
                                +18.5 / +22.3 ps         +4.3 / +6.2 ps
==============================  =======================  =======================

(placement estimate; leaf names end in ``_clk_core_regs``). In run 17 the
nine row 3 output FIFO registers of ``clknet_leaf_43`` came out +25.8 ps late
fed from ``clkbuf_2_1_0_clk_core_regs`` and -26.3 ps early fed from
``clkbuf_1_0_1_clk_core_regs`` one level up, so no split was made, and routed
they stayed 35.7 ps after tile r3_c3's ``res_out_valid`` at FF (9 pairs over
30 ps; 23.8 ps at SS). Run pea_array-19, a clean build of the same tree stage,
gave the same figures. In run 20 both row 3 leaves took
``clkbuf_1_0_1_clk_core_regs`` with two more buffers (five in all), and after
the ECO stage boundary skew was 20.6 ps at SS and 25.1 ps at FF on its flat
check (``runs/pea_array-20-port-trim.rst``).

A feed from higher up also loads the buffers above it and so moves the port
registers below them, which the split does not judge; the ECO stage holds
those (next section).

Port registers after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``clocks`` check holds every port register within 50 ps of the
mean register arrival at every corner. It counts the registers on the row
stream ports and each scan chain's first and last register (277 of clk_core
in ``func``). The tree stage's port-leaf step takes the row stream registers
only, judges them on the placement estimate, and leaves a leaf within its
20 ps threshold (worst 26.2 ps at SS and 23.9 ps at FF in runs 17 to 20).

In run 19 (``signoff run --only clocks``) the worst port register was
column 3's SRAM capture register ``captured[73]``, first on scan chain 16,
43.6 ps early at SS; at TT and FF the worst were row 2's and row 3's output
FIFO registers, +29.8 and +32.7 ps late. Read alone at SS in the same way,
row 2's output FIFO registers (``clknet_leaf_40`` and ``clknet_leaf_42``,
below ``clkbuf_2_1_0_clk_core_regs``) were +33.2 ps late. That rested on the
boundary clock trim's third step, which had swapped ``clkbuf_2_1_0``,
``clkbuf_1_0_1`` and ``clkbuf_1_0_0_clk_core_regs`` to SLVT for leaf 43's
boundary registers, and so moved those port registers about 12 ps earlier
against the mean. Where leaf 43 needs no such swap, as with the split above,
the port registers keep that lateness: a clean build at ``c690dec``, whose
tree stage was ``74e7b28``'s, gave ``row_out_data[28]`` 50.97 ps late at SS in
sign-off (6 of 277 port registers over 50 ps).

From ``0277819`` the boundary clock trim (``flow/pea_array/clock_trim.tcl``)
ends with a fourth step. It measures the port registers (from ``ae283ed`` the
same 277 that sign-off counts) against the mean register arrival at SS and FF
on the stage's extraction, and where a leaf's port registers lie outside the
port aim (35 ps, ``CLOCK_TRIM_PORT_AIM_PS``) it swaps the buffers that clock
that leaf alone to their SLVT or RVT twins, judged exactly, within a window
that keeps any boundary register on the leaf within 27 ps of its tiles and
setup at SS 5 ps in hand. The third step puts a shared swap back if it takes
a port register outside the aim. The stage's report (``5_2_eco.txt``) gives
the port registers before and after the step and at its end. The stage has
both corners loaded, and its measure differs from sign-off's one corner a
session: on run 19's routed database it read ``row_out_data[28]`` at
+42.6 ps at SS where the one-corner reading was +33.2 ps. That difference
was not traced; it makes the step move late registers further than sign-off
needs, and the aim leaves 15 ps to the limit.

On run 19's routed database, with the aim at 25 ps as a trial (run
pea_array-19p, the ECO stage alone, before ``ae283ed``), the step swapped 44
cells on 10 port leaves and brought the worst row stream port register from
+42.6 to +29.0 ps at SS and from +34.7 to +28.4 ps at FF on the stage's
measure. The guard of the third step (which in that trial read only the port
registers below the swapped buffer) put back the swaps of
``clkbuf_0_clk_core_regs`` and ``clkbuf_regs_0_clk_core``, and row 3's
``clknet_leaf_43`` registers then came to 38.4 ps at FF (run 19: 35.7 ps).

In run pea_array-20 (tree stage with the extra chain buffers, ECO stage at
``ae283ed``) the step found the worst port register at +51.0 ps at SS and
+38.5 ps at FF on its measure, both ``row_out_data[28]``, swapped 30 cells on
nine port leaves (seven to SLVT, two SRAM capture leaves of column 3 to RVT),
and left +37.2 ps at SS and +34.5 ps at FF on the same measure, with boundary
skew at 20.6 ps (SS) and 25.1 ps (FF) and setup at SS +11.4 ps.

Slew after the tree
~~~~~~~~~~~~~~~~~~~

Run pea_array-16 missed the kit's 320 ps transition at SS on one context net
(``wire4953/A``, 334.8 ps after the ECO stage's swaps), 156 um from its driver.
Read on that run's extracted database at SS, 18 buffer-driven nets reached
250 ps or more, each spanning at least 130 um, and the repair at global
routing (slew margin 25%) had found 15 violations only. From run pea_array-17
the tree stage, once the tree is written, repairs long wires over 110 um and
slew with 40% in hand (``repair_design -max_wire_length 110 -slew_margin 40``
in ``flow/pea_array/post_cts.tcl``), before its timing repair. In run 17 it
found 242 slew violations and 303 long wires and inserted 782 buffers on 537
nets; the ECO stage's slew round then found no input pin over 304 ps at SS.
Sign-off's worst transition was 243.7 ps at SS (run 16: 334.8 ps).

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

Boundary registers against the routed extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-skew`` holds every register pair across a tile boundary within
30 ps at SS and FF. In run pea_array-11 the tree stage's step
(``flow/pea_array/boundary_leaves.tcl``) moved 181 boundary leaves on the
placement estimate, and the routed check still found 378 pairs over 30 ps at
SS (62.5 ps worst). The arrivals of run 11's boundary registers and tile clock
pins were therefore read three ways on the same tree: on the tree stage's
database with the flow's placement estimate (clock wires at M5's resistance),
on the global-routed database with the global-route estimate, and on the routed
database with its extraction. The miss is the estimate's (register minus tile
pin) less the extraction's, over the 4,248 pairs of the check:

======================================  ==============  ==============
Estimate (run 11), miss against routed  SS mean / sd    FF mean / sd
======================================  ==============  ==============
Placement, clock wires at M5            +3.7 / 11.5 ps  +1.8 / 9.0 ps
Placement, clock wires at M6            -6.7 / 7.2 ps   -7.3 / 5.1 ps
Placement, clock wires at M7            -8.4 / 5.8 ps   -7.7 / 4.4 ps
Global route                            -6.0 / 19.2 ps  -2.1 / 16.1 ps
======================================  ==============  ==============

The worst single miss was 42.5 ps at M5, 21.7 ps at M7 and 67.6 ps on the
global-route estimate. Stage by stage, the placement estimate matched the
extraction within 1.6 ps (standard deviation) on the 1,602 clock wires and
1.2 ps on the 1,233 clock cells; the misses sit on a few long nets, which the
router lays on M6 and M7 (``clknet_1_1_1_clk_core``: 141 um of M6, 30.5 ps
estimated, 14.6 ps extracted). M6 and M7 have 61% and 65% of M5's resistance.
The M5 estimate still suits the trunk's balance, since the tile pins against
the register mean agree within 3 ps there (-202.4 ps estimated, -199.3 ps
extracted). From run pea_array-12 the boundary step alone estimates the clock
wires at M7 and allows for that estimate's mean bias in its targets.

The step also targets each register at the tile flops that it actually meets.
Timed alone with an ideal clock edge (``flow/pea_array/tile_port_latency.tcl``,
run 11's tile), the tile's output registers arrive 6.1 ps before the mean of
its 2,404 registers at SS, its input registers 4.5 to 6.4 ps after and its
stall and reset registers 15.4 ps after. The tree stage now writes that table
from the routed tile (``4_tile_port_latency.tsv``) and adds each port's
difference to the tile's insertion.

In run pea_array-12 (run 11's placement from the tree stage) the routed
boundary skew came to 61.4 ps at SS with 276 pairs over 30 ps, and 52.1 ps at
FF with 132 over (run 11: 62.5 ps and 378, 53.3 ps and 156). Column 3's
distribution registers moved nearer their tiles (24 pairs over, against 130),
but the row FIFOs' control registers and row 2's FIFO entries stayed 24 to
61 ps late at SS: the step found no feed from further up that brought their
leaves earlier.

The step judged each leaf once, in turn. A feed hangs a leaf from a buffer
further up and so loads that buffer, which slows every leaf below it,
including leaves judged before. Run 12's tree stage reported its own state
after the step as 45.1 ps worst at SS (317 registers over 15 ps), and row 2's
``near_full`` was the worst: judged 18.8 ps early, given a delay buffer, then
made 45 ps late on the same estimate by later feeds above it. Read again on
the tree stage's database and on the routed one (run 12), its register
arrived 21.1 ps earlier routed than estimated and its tile pin 37.7 ps
earlier, so the routed miss was the estimate's own. Over all of run 12's
clock pins the routed arrival at SS was earlier than the estimate by
33.6 ps (sd 2.9) at the 16 tile pins and by 23.8 ps (sd 5.5) at the 4,891
top registers, the difference that the step's bias allows for.

The step now judges in up to three passes: a later pass takes every leaf
still more than 15 ps from its target, takes its own delay chain out and
chooses the count again (none included), or feeds it from further up. On run
12's placement (run pea_array-13c) the second pass changed 7 leaves and took
the worst register from 45.1 to 34.1 ps at SS and from 41.4 to 28.8 ps at FF;
the third changed none. ``near_full`` lost its delay buffer and took a feed
(+12.1 ps left), ``u_flow.tile_stall`` took a feed (-10.5 ps). What is left
over 15 ps is mostly row 2's FIFO entry leaves, 28 to 33 ps late behind their
clock gates, where no feed reaches, and column 3's distribution leaves, 13 to
16 ps early, between two counts of delay buffers (one is about 24 ps at SS).

The routed ECO stage then trims what is left (``flow/pea_array/clock_trim.tcl``).
It runs the same flat skew session as ``make boundary-skew`` on the extracted
routed database, gives every boundary register the window of clock shift that
keeps each of its pairs within 20 ps, and swaps the buffers that clock one
clock gate's leaves, or one leaf, alone to their SLVT or RVT twins, keeping a
swap where the exact extracted timing brings the leaf nearer its window and
setup at SS keeps 5 ps. A swap keeps footprint and pins, so no wire changes.
In run pea_array-12 the trim swapped nothing: it read the arrival after each
swap from a search that the swap had not brought up to date, so every trial
showed no shift. It now updates the timing before each reading. On run 12's
routed database (run pea_array-12s, ECO stage only) it swapped 91 clock cells,
row 2's FIFO entry gates and their root buffers to SLVT among them, and its
flat session left 3 pairs over 30 ps at SS (51.3 ps) and 20 at FF (48.6 ps):
row 2's ``near_full``, behind a delay buffer of the tree stage, and
``u_flow.tile_stall``. The hold rounds after it took setup at SS to +4.7 ps in
the stage: each round read the SDC with the fast corner's budgets and swapped
buffers to RVT on hold paths at FF without looking at setup at SS. Each round
now reads setup at SS again with the slow corner's budgets and puts back the
swaps on any path left within 5 ps; the trim also leaves alone the clock cells
above the two registers that the budgets refer to, since a swap there moves
every port budget at once. On the same database (run pea_array-12v, ECO stage
only) the stage then ended at +45.1 ps setup at SS and +1.1 ps hold at FF,
with the same 91 swaps and 4 RVT swaps put back.

A third step of the trim takes each leaf still outside the aim and swaps a
buffer further up that clocks other leaves too, where the windows of every
boundary leaf below that buffer leave room for the shift. On the same database
(run pea_array-12w) it swapped 6 such buffers: 3 pairs stayed over 30 ps at SS
(45.0 ps, ``near_full``, and ``u_core_reset.rst_n`` against two row 0 tiles,
31.5 ps early) and 8 at FF (46.0 ps, ``near_full`` and ``u_flow.tile_stall``).
``u_core_reset.rst_n`` sits below four of the swapped buffers and moved
18.6 ps earlier, outside the window that its pairs allow. The cause was in
the trim's reading of the flat report: ``dict lappend`` with two keys kept
only the last partner of each register, so every window allowed for the pair
nearest in skew alone, in runs 12s to 12y. With the list built properly (run
pea_array-12z) the trim made 94 single-leaf and 2 shared swaps and left 3 pairs
over 30 ps at SS (45.0 ps) and 20 at FF (46.0 ps): ``near_full`` of row 2,
``u_flow.tile_stall`` against the tiles' ``stall_q`` (up to 39.3 ps at FF) and
row 0's FIFO ``count`` bits (32.3 ps at FF). On this database no swap that
keeps the other leaves in their windows brings them nearer; their cure is the
tree stage's later passes above, which run 13c has taken to global route but
not yet through routing.

Run 13c took those passes through detailed routing. ``near_full`` and
``u_flow.tile_stall`` came within 30 ps, but every gate of row 2's output
FIFO arrived about 12 ps later than in run 13, and the trim left 209 pairs
over 30 ps at SS (37.1 ps) and 234 at FF (39.4 ps). The clock path of those
gates passes the same cells in both runs and differs at one net: the 143 um
``clknet_1_1_1_clk_core`` (the net noted above in run 11) had the same
resistance but 20.6 fF against 14.6 fF, 8.9 fF of it coupling to a port-leaf
feed that the router had laid beside it. The placement estimate has no
coupling, and the tree builder's double-spacing rule covers only its root
nets. From run 13d the global-route stage gives the 440 inner clock nets
without a rule (trunk, feeds, delay chains, the tree's inner levels) the same
double spacing (``flow/pea_array/clock_spacing.tcl``); leaf nets keep the
default. Detailed routing took 93.5 minutes against 68, and before the trim
the worst pairs were 49.1 ps at SS and 40.3 ps at FF (run 13: 61.4 and
52.1 ps). After the trim 5 pairs stayed over at FF (30.8 ps), row 0's FIFO
``count`` bits, whose leaf had every cell of its own at SLVT and whose shared
swaps were stopped by the other leaves' 20 ps windows at SS. Step 3 now holds
the other leaves below a shared swap within 27 ps, the limit less 3 ps,
rather than within the aim. On run 13d's routed database (run 13e) it took two
more shared swaps, and ``make boundary-skew`` passes on the final database:
22.5 ps at SS and 29.3 ps at FF, no pair over 30 ps. ``make flat-timing``
passes in both modes on the same database (setup +36.9 ps at SS, hold +1.4 ps
at FF).

A first step that adds delay buffers and feeds leaves from further up, and
then routes the changed nets again, was tried on run 11's routed database (run
pea_array-12u). Its choices were sound (column 3's clock gate two delay buffers
later, 14 row 2 FIFO entry gates fed from one level up), but the incremental
detailed route took every net of the die again: 21 GB, about 20 minutes an
iteration, 800 violations after the first iteration and 711 after the second,
then DRT-1231 on a scan input of ``g_row[2].u_out.g_entry[13]``, which the step
had not touched, and a fresh full route, where the run was stopped. That step is
off (``CLOCK_TRIM_STRUCTURE = 0``), and the delay-cell round of the ECO stage,
which routes the same way, stays off (``ECO_DELAY_CELLS = 0``).

Port budgets in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC sets each port's budget against the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off loads one corner a session and takes
the register nearest that corner's mean; the ECO stage, with both corners
loaded, took the register nearest both. In run pea_array-11c the two lay
1.9 ps apart at FF: the stage passed ``row_in_data[86]`` into
``g_row[2].u_in.in_data_q[22]`` at +1.2 ps, and sign-off failed it at -0.8 ps.
The stage now reads the SDC again before each judgement, with the helper's
arrivals limited to the corner judged. On run 11's routed database (run
pea_array-11d) the hold rounds then ended at +1.0 ps at FF, and sign-off's hold
at FF was +1.03 ps.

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
path. This section gives the worst path of each class on the signed-off tile of
run pe_tile-10 and on the routed top of run pea_array-13f, which holds run 11's
tile (identical to run pe_tile-10's). The release run 14 rebuilt both levels
from empty with the same databases stage by stage (the flow's checksum of the
top's placement is that of runs 11 to 13, of its tree stage that of run 13c,
of its global and detailed routes those of run 13d, and of its ECO stage that
of run 13f), and
``make top-risk-paths`` on its build prints exactly the same lines in all five
sessions, so every figure below is also run 14's.

Setup is at SS and hold at FF, in ``func`` mode, from OpenSTA sessions with one
corner loaded a session, the flow's SDC (``flow/pe_tile/pe_tile_func.sdc``,
``flow/pea_array/pea_array_func.sdc``) and each level's extracted
``6_final.spef``. Three views are used:

* tile: the routed tile alone;
* top: the routed top with the tile's Liberty views of the build
  (``build/pe_tile/views``), which is how sign-off times it (its worst slacks,
  +36.87 ps setup and +1.38 ps hold, agree within 0.01 ps with the +36.87 ps
  and +1.385 ps of run pea_array-13e's sign-off, whose database differs from
  run 13f's by the three cell swaps of the slew round);
* flat: the routed top with the tile's netlist and SPEF in each of the 16
  instances.

The top and flat figures of run pea_array-13f are written by
``flow/pea_array/risk_paths.tcl``, one view and corner a session, with the
build folder as a parameter. ``make top-risk-paths RISK_BUILD=build`` runs its
five sessions (top at SS and FF, placed at SS, flat at SS and FF) and writes
the path lines, each path in full and the list of unannotated drivers to
``build/own_checks/pea_array/risk_paths/``. The script fails on a missing
input, a tile that is not linked and a connected driver without parasitics.

Placed figures come from each level's ``3_place.odb`` (run pe_tile-10, and for
the top the placement that runs 11 to 13f share, which gives the same placed
figures as run pea_array-10's), with parasitics estimated from placement and
ideal clocks. Sign-off's own timing reports list the five worst paths of each
path group. In the tile, the five worst setup paths all run from the context
pins into ``s0_ctx``, the worst being ``ctx_valid`` to ``s0_ctx[10]``
(+90.0 ps), and the sessions give the same figure. The tile's second worst
hold path in sign-off, +6.7 ps from ``s0_ctx[9]`` into ``stall_q``, is a scan
hop into the SI pin, which these classes leave out because they count data
inputs only. The top's worst paths in run 13e's sign-off, from
``row_out_ready[2]`` into row 2's output registers (setup) and from
``row_in_data[89]`` into row 2's input register ``in_data_q[25]`` (hold), fall
in none of these classes.

Accumulate loop
~~~~~~~~~~~~~~~

The loop is the 40-bit register ``s5_acc`` of each pair, its adder with the
addend ``s4_acc_addend``, and the select between the sum and ``s4_acc_preset``.
The carry from PE0's slice runs into PE1's within each pair.

==============  ======  =====================================================  ========
View            Check   Worst path (run pe_tile-10, flat run pea_array-13f)    Slack
==============  ======  =====================================================  ========
tile            setup   ``g_pair[0]`` ``s4_acc_addend[4]`` to ``s5_acc[37]``   +306.8 ps
tile            setup   loop, ``g_pair[0]`` ``s5_acc[5]`` to ``s5_acc[37]``    +320.4 ps
tile            hold    ``g_pair[0]`` ``s4_acc_preset[13]`` to ``s5_acc[13]``  +18.4 ps
tile            hold    loop, ``g_pair[1]`` ``s5_acc[35]`` to itself           +52.1 ps
flat            setup   the same path in every instance                        +306.8 ps
flat            hold    the same path in every instance                        +18.4 ps
tile, placed    setup   loop, ``g_pair[1]`` ``s5_acc[8]`` to ``s5_acc[36]``    +325.3 ps
==============  ======  =====================================================  ========

The worst loop path passes 13 cells (532 ps from QN to D at SS). Its capture
register sits on another leaf of the pair's S5 gated tree than its launch
register and is clocked 30 ps earlier. All 16 instances give the same slack in
the flat view of run pea_array-13f, at SS and at FF, since both ends of the
path are inside one tile. As in the tile, the flat loop paths keep the
figures of +320.4 ps at SS and +52.1 ps at FF.

.. image:: ../runs/pictures/pe_tile-09-accumulate.png

The accumulator registers of pair 0 (red) sit in the south-west quarter and
the middle of the tile, and those of pair 1 (orange) along the north-east edge,
each beside its own operand registers (green). The cells of the worst loop path are black and those of the
worst addend path blue. The picture shows run pe_tile-09's placement. Run
pe_tile-10's tile, drawn the same way, places these registers in the same
places, so the picture was not redrawn.

No register of the loop was cloned. The launching bit of the worst loop path,
``s5_acc[5]``, drives five loads (its adder, the round lane and the scan
chain), so there is no fan-out to split, and the class keeps +306.8 ps at SS.

Context register and stall inside the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stall register ``stall_q`` reaches only the clock gates: 41 enables, one
for each stage and PE, and the next flop of its scan chain. The 32 bits of
``s0_ctx`` reach 185 endpoints, the widest bit (``s0_ctx[4]``, the register file
index) 66. The reset register ``reset_q`` reaches 2,443 endpoints.

==============  ======  =========================================================  ========
View            Check   Worst path (run pe_tile-10, flat run pea_array-13f)        Slack
==============  ======  =========================================================  ========
tile            setup   ``ctx_valid`` port to ``s0_ctx[10]``                       +90.0 ps
tile            setup   ``s0_ctx[5]`` to ``g_lane[0]`` ``s1_b[13]``                +374.7 ps
tile            setup   ``stall`` port to ``stall_q``                              +157.2 ps
tile            setup   ``stall_q`` to the S2 clock gate of lane 0                 +398.8 ps
tile            setup   ``reset_q`` to a lane 1 register file entry                +303.2 ps
tile            hold    ``ctx_data[30]`` port to ``s0_ctx[30]``                    +9.4 ps
tile            hold    ``stall`` port to ``stall_q``                              +11.7 ps
tile            hold    ``s0_ctx[2]`` to ``s1_round_en``                           +29.7 ps
tile            hold    ``reset_q`` to ``g_lane[3]`` ``s3_product[30]``            +40.4 ps
tile            hold    ``stall_q`` to the S6 clock gate of pair 1                 +140.7 ps
flat            setup   ``s0_ctx`` and ``stall_q`` of the worst instances          +374.7 / +398.4 ps
flat            hold    ``s0_ctx`` and ``stall_q`` of the worst instances          +29.7 / +139.5 ps
tile, placed    setup   ``s0_ctx``, ``stall_q``, ``reset_q`` to their loads        +390.4 / +577.9 / +375.1 ps
==============  ======  =========================================================  ========

The tile's worst setup path overall is the context input, and it is set by the
600 ps input budget and by hold padding, not by the fan-out. Six hold buffers
lie between ``ctx_valid`` and ``s0_ctx[10]``, which give 229 ps from pin to D
at SS. The input hold paths keep +9.4 ps against the -30 ps minimum input
delay of the context and stall pins.

.. image:: ../runs/pictures/pe_tile-09-context-stall.png

``s0_ctx`` (red) is placed along the north edge beside the context pins, the
S1 operand registers (blue) in the west half, and the 41 clock gates (black)
across the PEs. Cells of the worst context paths are drawn in yellow-green.
The picture shows run pe_tile-09's placement, and run pe_tile-10 places these
groups in the same places.

No register was cloned. Each of the three registers drives its loads through a
buffer tree built by repair, and the placed tile showed +375 ps or more
through each of them, which the routed tile keeps above +300 ps. In the flat
view of run pea_array-13f, ``reset_q`` keeps +302.8 ps at SS and +39.2 ps at
FF.

Context and stall to the 16 tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One register each drives the stall (``u_flow.tile_stall``, 16 tile pins
through 14 buffers and one inverter), the context valid
(``u_dist.context_valid``, 16 pins through 9 buffers and one inverter) and the
tiles' reset (``u_core_reset.rst_n``, 16 tile pins and 150 other loads through
37 buffers and one inverter), in run pea_array-13f. Besides the tile pins, the
stall and the context valid trees each reach two loads at the top. The context
data needs no fan-out: each of the 512 distribution registers
``u_dist.g_column[c].column_data`` drives one pin of one tile, but from the
strip between its SRAM and row 0.

===========  =====  =================================================================  ====================================
View         Check  Worst path (run pea_array-13f, placed run pea_array-11)            Slack
===========  =====  =================================================================  ====================================
top          setup  ``column_data[120]`` of column 3 to                                +291.9 ps
                    ``g_column3.u_tile_r3_c3/ctx_data[24]``
top          setup  ``context_valid`` to ``u_tile_r3_c0/ctx_valid``                    +257.4 ps
top          setup  ``tile_stall`` to ``u_tile_r3_c0/stall``                           +316.4 ps
top          setup  ``rst_n`` to ``g_column3.u_tile_r3_c3/rst_core_n``                 +275.8 ps
top          hold   column 3 ``column_data[30]`` to ``g_column3.u_tile_r0_c3``         +68.2 ps
                    ``ctx_data[30]``
top          hold   ``context_valid``, ``tile_stall``, ``rst_n`` to the tiles          +113.5 / +121.0 / +123.4 ps
flat         setup  ``column_data[120]`` of column 3 to                                +226.1 ps
                    ``g_column3.u_tile_r3_c3/s0_ctx[24]``
flat         setup  ``context_valid`` to ``u_tile_r3_c0/s0_ctx[10]``                   +219.2 ps
flat         setup  ``tile_stall`` to ``u_tile_r3_c0/stall_q``                         +270.8 ps
flat         setup  ``rst_n`` to ``g_column3.u_tile_r3_c3/reset_q``                    +248.9 ps
flat         hold   ``column_data`` to ``g_column3.u_tile_r0_c3/s0_ctx[30]``           +64.0 ps
flat         hold   ``context_valid``, ``tile_stall``, ``rst_n`` into the tiles        +114.5 / +124.6 / +121.1 ps
top, placed  setup  context data, valid, stall and reset to the tile pins              +386.2 / +204.7 / +279.5 / +239.2 ps
===========  =====  =================================================================  ====================================

The context data of tile row 3 no longer limits timing, but it keeps the
slowest edges of this class. In run pea_array-09 its 128 nets were driven from
the north strip without a repeater, up to 282 um from their pins, and reached
a transition of 1,041.7 ps at a tile pin at SS. From run pea_array-10 the flow
runs ``repair_design -max_wire_length 150`` after placement. In run
pea_array-13f each row 3 context net leaves its distribution register through
an inverter and then carries two buffers (97 nets) or three (31 nets). The
last buffer is a BUFx6f on 121 nets and an RVT BUFx12f on 7. It is placed
beside tile row 1 (y 158.1 to 225.9 um): 103 between its tiles, 24 in the
channel below it and one in the channel above. It lies a median of 130.5 um
and at most 153.3 um from its pin (Manhattan distance). None of these last
buffers sits in the channel above row 3 (y 74.8 to 84.8 um). Each net of rows
0 to 2 ends in an INVx1 beside its pin, 2.5 to 13.3 um away in the median.
Those of rows 1 and 2 sit at the north edge of their own row, behind up to two
buffers in row 1 and three to five in row 2, and those of row 0 in the strip.

The last hop over the tiles of row 2 still sets a slow edge at the row 3 pins.
Measured on run pea_array-13f at SS, the worst is 263.5 ps at
``g_column3.u_tile_r3_c3/ctx_data[31]`` (driven by ``wire4896``). Three pins
exceed the tile's own 250 ps and none exceeds 320 ps. The median in row 3 is
113.4 ps, against 23.0 to 44.1 ps in rows 0 to 2. At FF the worst is 244.8 ps.
The worst signal slew in the top view, 315.6 ps at SS against 320 ps, is at
the input of ``wire4968``, the last buffer of ``u_tile_r3_c1/ctx_data[14]``,
whose driver ``wire4969`` the slew round of the ECO stage made SLVT (321.6 ps
in run 13e's sign-off). The context valid, stall and test mode pins, which
reached 323.7 ps, 280.7 ps and 407.1 ps in run 09, stay below 116 ps at SS, as
do the reset pins.

The tile's Liberty view still gives ``ctx_data`` constant setup and hold
constraints and no transition limit, so sign-off sees neither the transition
nor its effect inside the tile. The worst row 3 path keeps +226.1 ps in the
flat view and +291.9 ps in the Liberty view (run 09: +32.2 ps and +155.5
ps). The worst S0 path of the array is now the context valid, at +219.2 ps
flat into ``u_tile_r3_c0/s0_ctx[10]``.

.. image:: ../runs/pictures/pea_array-13f-context-drivers.png

Run pea_array-13f. Tiles are blue and the SRAMs red. The SRAM output registers
(teal) and the column distribution registers (green) sit in the north strip.
The drivers of the context nets at the tile pins are marked by 4 um squares,
orange for rows 0 to 2 and black for row 3, to make them visible at this
scale. Every marked driver is the same instance as in run pea_array-10b and
lies within 3.2 um of its place there, so the picture matches run 10b's. In
run pea_array-09 the row 3 drivers stood in the north strip.

No register was cloned. The stall, context valid and reset registers keep at
least +219.2 ps at SS in the routed views, and at least +113.5 ps at FF.
Cloning would not help the row 3 context data, since each net has one load. A
repeater in the channel above row 3 would shorten the last hop, but it has not
been tried.

Fixed latencies
~~~~~~~~~~~~~~~

The tile latency is fixed at 9 cycles and the context latency at 4, so that
kernel schedules stay static. A path on either chain cannot be given an extra
stage, and each stage must close in one cycle.

The tile's stages at SS, from ``make stage-slack`` on the signed-off tile
(``own_checks/pe_tile/stage_slack.txt`` of run 10's build, the table under
Stage slack above), with the worst of the 16 instances in the flat view of run
pea_array-13f:

=====  =========  ==========  ===========  ==========  =====================================================
Stage  Endpoints  Tile setup  Flat setup   Flat hold   Worst path in the tile
                  SS          SS           FF
=====  =========  ==========  ===========  ==========  =====================================================
S0     98         +90.0 ps    +219.2 ps    +64.0 ps    ``ctx_valid`` to ``s0_ctx[10]``
S1     221        +374.7 ps   +374.7 ps    +26.4 ps    ``s0_ctx[5]`` to ``g_lane[0]`` ``s1_b[13]``
S2     389        +132.4 ps   +132.4 ps    +11.6 ps    ``s1_b[3]`` to ``s2_alu[9]`` (lane 0)
S3     281        +316.6 ps   +316.6 ps    +6.8 ps     ``s2_carry[4]`` to ``s3_product[30]`` (lane 0)
S4     341        +295.9 ps   +295.9 ps    +16.4 ps    ``s3_product[1]`` (lane 2) to ``s4_acc_preset[13]`` (pair 1)
S5     287        +306.8 ps   +306.8 ps    +10.8 ps    ``s4_acc_addend[4]`` to ``s5_acc[37]`` (pair 0)
S6     141        +171.4 ps   +171.4 ps    +15.5 ps    ``s5_fuse`` to ``s6_result_low[5]`` (pair 0)
S7     578        +303.2 ps   +302.8 ps    +15.9 ps    ``reset_q`` to a lane 1 register file entry
S8     66         +346.9 ps   +346.5 ps    +16.2 ps    ``reset_q`` to ``op_out_data[31]``
=====  =========  ==========  ===========  ==========  =====================================================

Flat hold counts data inputs only, and the flat endpoints are 16 times the
tile's in every stage. The flat S0 setup figure is the context valid path into
``u_tile_r3_c0/s0_ctx[10]``, and the row 3 context data follows at +226.1 ps.
The flat S0 figure is 129 ps better than the tile's own, because the tile
times its context pins against the 600 ps input budget, while flat timing sees
the actual arrival. The flat S0 hold figure is the context data path of
``g_column3.u_tile_r0_c3``. ``scripts/stage_slack.py``, which ``make
stage-slack`` runs, gives the same tile figures in every stage on run 11's
tile.

The context path at the top, from the sequencer's address to the tiles, in run
pea_array-13f:

============================================  ==========  ==========
Segment                                       Setup SS    Hold FF
============================================  ==========  ==========
any path into the SRAM pins                   +136.0 ps   +9.3 ps
SRAM output to its output register            +432.2 ps   +107.8 ps
output register to distribution register      +438.8 ps   +14.5 ps
distribution register to the tile pins        +291.9 ps   +68.2 ps
flow decision into ``decision_q``             +483.5 ps   +62.4 ps
``decision_q`` to ``tile_stall``              +816.6 ps   +40.3 ps
``advance`` to its loads                      +216.3 ps   +47.9 ps
============================================  ==========  ==========

The worst SRAM setup path runs from the command request synchronizer
(``u_command.u_request_sync.data_out``) into ``addr_in[7]`` of SRAM 0, and the
worst hold path from ``u_sequencer.address_q[3]`` into ``addr_in[3]`` of SRAM
2. Both involve the SRAM's typical-only model and are estimates. The
``advance`` register reaches 36 loads through 9 buffers and one inverter.

Worst slack by unit at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run pea_array-13f, top view, every endpoint including scan inputs. A path that
starts or ends at a tile pin counts as tile boundary, and one that starts or
ends at an SRAM pin as a context SRAM path, whichever unit its other end is in.
Endpoints are counted at SS.

=========================  =========  ===========  ==========================================================  =========  ===========================================================
Unit                       Endpoints  Setup SS     Worst setup path                                            Hold FF    Worst hold path
=========================  =========  ===========  ==========================================================  =========  ===========================================================
row input buffers          2,744      +191.5 ps    ``u_sequencer.pop_rows[3]`` to row 3 ``row_in_ready``       +1.4 ps    ``row_in_data[89]`` to row 2 ``in_data_q[25]``
row output FIFOs           2,593      +36.9 ps     ``row_out_ready[2]`` to row 2 ``row_out_data[31]``          +3.0 ps    row 1 ``g_entry[10].entry[0]`` to ``row_out_data[0]``
sequencer                  353        +226.9 ps    ``inner_count[2]`` to ``inner_count[11]``                   +1.8 ps    a scan hop from column 2 ``captured[120]`` into ``outer_last[5]``
AHB                        1,351      +682.8 ps    ``u_command.verdict`` to ``ahb_hreadyout``                  +5.5 ps    ``ahb_hwrite`` to ``phase[1]``
context SRAM paths         1,104      +136.0 ps    ``u_request_sync.data_out`` to SRAM 0 ``addr_in[7]``        +9.3 ps    ``address_q[3]`` to SRAM 2 ``addr_in[3]``
tile boundary              3,779      +232.8 ps    ``scan_in[10]`` to tile (2, 0) ``scan_in[2]``               +20.0 ps   tile (2, 3) ``res_out_data[25]`` to row 2 ``g_entry[14].entry[25]``
context store registers    516        +190.0 ps    ``scan_in[16]`` to column 3 ``captured[68]`` (SI)           +8.6 ps    a scan hop between ``captured`` bits of column 2
context distribution       1,030      +301.8 ps    ``advance`` to the column 3 clock gate                      +8.8 ps    a scan hop between ``column_data`` bits of column 3
flow control               10         +155.2 ps    ``array_stall`` to ``stall_q``                              +15.6 ps   a scan hop from row 0 ``near_full`` into ``stall_q``
crossings                  29         +725.9 ps    ``rst_n`` to ``u_command.armed``                            +10.4 ps   a scan hop into a reset synchronizer of ``u_status``
=========================  =========  ===========  ==========================================================  =========  ===========================================================

Every unit passes. The row output FIFOs hold the worst setup path of the block
and the row input buffers its worst hold path (+1.38 ps). The tile boundary,
which missed hold by 2.2 ps in run pea_array-09, keeps +20.0 ps in the top
view, and the flat view's worst hold anywhere is the same +1.38 ps input path.
The 24 endpoints in none of these units (the reset synchronizers, three scan
outputs and nine endpoints on unnamed cells) keep at least +332.4 ps at SS
and +11.7 ps at FF.

pea_array_compact
-----------------

The derivative is built by the release's scripts on a smaller die, with
release 1.0's tile. Its first build, run pea_array_compact-01, was placed and
globally routed and did not close (``runs/pea_array_compact-01-placement.rst``).
Its second, run pea_array_compact-02, with the staging buffer in the column
strips, was routed through the ECO stage and the views
(``runs/pea_array_compact-02.rst``).

North strip crossing
~~~~~~~~~~~~~~~~~~~~

The staging buffer sits in the fabric region at the north end of the west
margin, and its 512 nets run east to the SRAM halves of all four columns. Over
a half the macro blocks M1 to M4, so a net crossing it at the height of the
macros has M6 alone. At placement about 600 nets crossed column 0's west half
(counted on the third pass), against about 440 M6 tracks over the half after
the platform's derating. Global routing then needed 21 rounds to reach no
overflow, against 4 in release 1.0, and it lengthened the clock and context
nets of column 0's strip. The first tree stage had put column 0's distribution
gate and both SRAM halves on one clock leaf, because the tree builder
clusters its macro sinks (the clock gates) up to 129.6 um apart. After global
routing that gate's clock arrived 237 ps later than at the tree stage, and the
column 0 context pins missed setup by up to 90.3 ps before repair.

Two changes follow from this. The derivative's tree clusters macro sinks within
30 um (``CTS_ARGS``), so that each gate in the strip has a leaf beside it. The
staging registers take the bottom 13.5 um of the fabric region, so that their
nets pass below the halves, in the channel above row 0, where M2 and M4 are
free as well, and over row 0 on M6. A trial global route of two rounds left
an overflow of 1,012 with the second change, against 2,065 without it.

Placed again with both changes, the derivative needed 26 rounds of global
routing, and repair there ended at -136.4 ps with 16 endpoints failing,
against -217.8 ps and 194 in the first branch. The remaining cause is the
staging buffer itself (row P5 of :doc:`design_review`). Its 512 outputs cross
the strip only because the plan keeps all of it in the fabric region; each
column's 128 registers feed that column's halves alone and are loaded 32 bits
at a time, so placed with their columns they would leave the 32 write-data
bits and their enables to cross.

Staging buffer in the column strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run pea_array_compact-02 puts each staging register in the strip between its
column's halves, level with its ``wd_in`` pin. With the strip's output
region kept as a fence, each register's own logic (write multiplexer, NAND and
inverter on QN) stayed outside and crossed the halves on M6 (401 congested
cells after two trial rounds); with the region removed before the second
global placement and its registers held, the trial route had no overflow
after two rounds (320,933 um). The build then needed 2 extra rounds of global
routing (346,888 um against 591,968), repair there started at -17.8 ps on 10
row FIFO endpoints and ended at +3.7 ps, detailed routing ended clean after
58 min 45 s, and the ECO stage ended at +48.1 ps setup at SS and +1.9 ps
hold at FF (release 1.0: +36.9 ps and +1.4 ps).

Boundary skew of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-skew`` on run pea_array_compact-02 passes at SS (25.7 ps) and
fails at FF (41.3 ps, 3 of 4,248 pairs over 30 ps; release 1.0: 22.5 ps and
29.3 ps). The late registers are row 3's input FIFO ``word_valid`` and row 2's
output FIFO ``near_full``. The first hangs on a port-leaf chain of four
buffers that starts with the long wire from ``clkbuf_1_0_1_clk_core_regs``
to the west margin at row 3: from that buffer to the register the path takes
120.0 ps at FF and 151.0 ps at SS, against 201.4 ps and 309.0 ps from the
port to that buffer, so the leaf, balanced at SS, is about 40 ps late at FF.
The routed trim swaps threshold voltages, which moves cell delay only, and
its structural step is off (row P6 of :doc:`design_review`). The fix belongs
to the tree stage: spread the port-leaf buffers along the long wire, so that
the leaf's delay has the trunk's mix of cell and wire. It has not been run,
and the item is in ``signoff/pending``.

The same late leaves cost hold in ``make flat-timing``: at FF, in both
modes, 2 endpoints fail by 0.1 ps, ``g_column3.u_tile_r2_c3/res_out_data[6]``
into ``g_row[2].u_out.g_entry[15].entry[6]`` and ``g_entry[11]``. The ECO
stage's hold rounds time the top with the tile's Liberty views and ended at
+1.9 ps; the flat run times the tile's own netlist and extraction. Flat setup
holds at +48.1 ps at SS (``func``) and +345.8 ps (``shift``). This item is in
``signoff/pending`` too.
