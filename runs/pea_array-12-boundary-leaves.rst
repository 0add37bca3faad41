pea_array 12: boundary leaves against the routed clock
=====================================================

Run 11 left ``make boundary-skew`` at 62.5 ps (SS) and 53.3 ps (FF) against
its 30 ps, and sign-off's hold at FF at -0.77 ps on three input-port paths.
This record covers the runs that followed on run 11's databases, in clones
beside the project's checkout with run 11's tile build: 11d (ECO stage
again), 12t and 12u (ECO stage with a routed restructuring of the clock,
stopped) and 12 (the top again from the tree stage).

Hold at FF: the ECO stage's port budgets (run 11d)
--------------------------------------------------

The ECO stage read the SDC with both corners loaded. Its port budgets then
referred to the register nearest the mean arrival of both corners
(``g_row[2].u_in.in_data_q[6]``, 327.96 ps at FF), while sign-off, one corner a
session, refers them to the register nearest the FF mean
(``g_row[3].u_out.g_entry[10].entry[18]``, 326.0 ps). With both corners loaded,
``row_in_data[86]`` into ``g_row[2].u_in.in_data_q[22]`` read +1.19 ps; sign-off
read -0.77 ps. The hold rounds now read the SDC with the helper's arrivals
limited to the corner that they judge. Run 11's routed database through that
stage (run 11d)::

    after the swaps
      slow setup 23.6 ps, hold 17.2 ps (port budgets of the slow corner)
      fast setup 232.0 ps, hold 1.0 ps (port budgets of the fast corner)

and ``signoff run signoff/pea_array.toml --only slack``::

    FAIL  slack        36 of 37 items passed, 1762 s
            fail pending/hold/*/FF: nothing fails under the pending row pea_array:slack:hold/*/FF: remove the row
    figures: period_ns=1 setup_slack_ns=0.023559 hold_slack_ns=0.001032

The pending row was removed.

Where the estimate misses the routed clock
------------------------------------------

Run 11's boundary registers and tile clock pins were timed on the tree
stage's database (placement estimate), on the global-routed database
(global-route estimate) and on the routed database (extraction), both corners,
in openroad with the sign-off libraries. The miss is the estimate's (register
minus its tile pin) less the extraction's, over the 4,248 pairs of the check:

=====================================  ==============  ==============  ==========
Estimate                               SS mean / sd    FF mean / sd    worst
=====================================  ==============  ==============  ==========
Placement, clock wires at M5 (flow)    +3.7 / 11.5 ps  +1.8 / 9.0 ps   42.5 ps
Placement, clock wires at M6           -6.7 / 7.2 ps   -7.3 / 5.1 ps   22.2 ps
Placement, clock wires at M7           -8.4 / 5.8 ps   -7.7 / 4.4 ps   21.7 ps
Global route                           -6.0 / 19.2 ps  -2.1 / 16.1 ps  67.6 ps
=====================================  ==============  ==============  ==========

Net by net, the placement estimate matched the extraction within 1.6 ps
(standard deviation over 1,602 clock wires) and 1.2 ps (1,233 clock cells).
The misses sit on long nets on M6 and M7: ``clk_trunk_root_net`` 58.2 ps
estimated against 31.9 ps extracted, ``clknet_1_1_1_clk_core`` 30.5 against
14.6 ps. The tree stage's boundary step now judges at M7's resistance and
takes the M7 bias off its targets.

The tile's flops behind each port, timed alone (``tile_port_latency.tcl`` on
run 11's routed tile, ideal clock edge; mean over the tile's 2,404 registers
186.7 ps at SS, 108.2 ps at FF):

=====================================  ===========  ===========
Registers behind                       SS           FF
=====================================  ===========  ===========
``res_out_*``, ``op_out_*``            180.4-181.5  105.0-106.0
``ctx_*``, ``op_in_*``, ``res_in_*``   191.2-193.1  110.5-112.7
``stall``, ``rst_core_n``              201.6-202.1  119.8-120.1
=====================================  ===========  ===========

A routed restructuring of the clock (runs 12t and 12u)
------------------------------------------------------

The ECO stage's trim was first written with a structural step: delay buffers
at the inputs of early clock gates and leaves, feeds from one or two levels up
for late ones, an incremental global and detailed route of the changed nets,
a new extraction, and then swaps. On run 11's routed database the step chose::

    clock gate u_dist.g_column\[3\].u_gate.u_icg (16 leaves, 128 registers): window SS +36.2 to +63.9, FF -5.1 to +24.4 ps: 2 delay buffers at its input, expected shift +37.8 / +21.1 ps
    clock gate g_row\[2\].u_out.g_entry\[11\].u_gate.u_icg (4 leaves, 32 registers): window SS -61.7 to -25.3, FF -50.5 to -14.1 ps: fed from delaybuf_13_clk_core, expected shift -55.5 / -36.3 ps
    leaf clknet_leaf_37_clk_core_regs (9 registers): window SS -82.6 to -42.6, FF -73.3 to -33.3 ps: fed from wire5155, expected shift -45.5 / -33.3 ps

The incremental detailed route then read every net of the die again: 800
violations after its first iteration (304 M1 and 409 M2 spacing), 711 after
the second, 21 GB, about 20 minutes an iteration. In the third it stopped with
``DRT-1231`` on ``g_row[2].u_out.g_entry[13].entry[0]$_DFF_P_/SI``, a scan input
that the step had not touched; with that net's wire removed it began a full
route, and the run was stopped. Run 12t, an earlier version of the same step
with 39 new cells, showed the same counts (118, 148, 343 and 411 violations at
10 to 40% of the first iteration), so the violations do not come from the
step's edits. The step and the ECO stage's delay-cell round, which routes the
same way, are off.

Run 12: the top again from the tree stage
-----------------------------------------

Run 12 takes run 11's placed top through the tree stage, global route,
detailed route, the ECO stage and GDS with the scripts of commit ``7015c45``
(whose stages up to placement are run 11's): the boundary step at M7's
resistance against each port's latency, and the routed trim by swaps.

Tree stage: the boundary step moved 164 of 345 judged leaves; on its own
estimate the worst register stands 45.1 ps (SS) and 41.4 ps (FF) from its
tiles, 317 registers over 15 ps. Slow setup +25.2 ps, fast hold -6.7 ps after
the tree's hold repair (4,380 buffers). Global route: 247 hold buffers.
Detailed route: 77.6 minutes, no violation left.

The routed boundary skew, read by the ECO stage's flat session on the
extracted routed database, and by ``make boundary-skew`` on the final
database:

=================================  ====================  ====================
Boundary skew                      Run 11                Run 12
=================================  ====================  ====================
Worst at SS, pairs over 30 ps      62.5 ps, 378          61.4 ps, 276
Worst at FF, pairs over 30 ps      53.3 ps, 156          52.1 ps, 132
Top to tile, over at SS            130                   24
Tile to top, over at SS            248                   251
=================================  ====================  ====================

Column 3's distribution registers, 56 ps early at SS in run 11, are now
10.8 to 42.5 ps early; 24 pairs into the tiles remain over. The pairs from
the tiles into the top did not move: the row output FIFOs' control registers
(``near_full``, ``count``, ``write_pointer``) still capture the tiles' valid bit
24 to 61 ps late at SS, and row 2's FIFO entries 15 to 46 ps late. At the tree
stage the step found no feed from further up that brought those leaves
earlier (181 of the 345 judged leaves kept their feed), and on its M7
estimate it left its worst register 45.1 ps from its tiles at SS.

The routed trim's swaps did nothing in run 12 (``0 cells swapped``): the
arrival that it reads after a swap came from a search that the swap had not
updated, so every trial read a shift of 0.0 ps. Telling the search to go up to
the pin's level (``vertex_worst_arrival_path``) left it the same (run 12s); the
trim now brings the timing up to date before each reading.

The ECO stage ended with setup +43.4 ps at SS (run 11: +23.6 ps) and hold
+1.1 ps at FF, after four rounds of RVT swaps and six capture clock buffers
to SLVT.

Flat timing and sign-off on run 12
----------------------------------

``make flat-timing`` on run 12's final database: setup +43.4 ps at SS (func),
hold -2.1 ps at FF on one endpoint in both modes, across a tile boundary
(``g_column3.u_tile_r2_c3/res_out_valid`` into ``g_row[2].u_out.write_pointer[0]``,
whose clock is one of the late FIFO control leaves). The input-port misses of
run 11's flat run are gone. ``signoff run signoff/pea_array.toml --only
slack`` on run 12's final database, with the pending hold row removed::

    PASS  slack        36 of 36 items passed, 1786 s
    figures: period_ns=1 setup_slack_ns=0.043444 hold_slack_ns=0.001052

Only the slack check was run on run 12; the other checks were not.

The routed trim with updated timing (run 12s)
---------------------------------------------

Run 12's routed database through the ECO stage again, with the trim reading
updated timing after each swap (commit ``d2ffc61``). The stage's flat session
on the extracted routed database (the session of ``make boundary-skew``, not
yet on a final database)::

    flat boundary skew (routed) at SS: worst 61.4 ps, 275 of 4248 pairs over 30 ps
    flat boundary skew (routed) at FF: worst 52.1 ps, 130 of 4248 pairs over 30 ps
    step 2: 60 clock gates and leaves outside the aim, 91 cells swapped
    flat boundary skew (step2) at SS: worst 51.3 ps, 3 of 4248 pairs over 30 ps
    flat boundary skew (step2) at FF: worst 48.6 ps, 20 of 4248 pairs over 30 ps

Row 2's FIFO entry gates went from RVT to SLVT with the buffer after them
(-18.5 ps at SS, -5.8 ps at FF), column 3's gate took an RVT feed buffer and
root buffer (+18.3 / +6.2 ps). What stays over 30 ps: ``g_row[2].u_out.near_full``
against the tile's valid bit (51.3 ps at SS, 48.6 ps at FF; its leaf hangs
behind a BUFx2 delay buffer that the tree stage added) and ``u_flow.tile_stall``
against the tiles' ``stall_q`` (31.4 ps at SS, up to 39.2 ps at FF).

The hold rounds after the trim took setup at SS from +49.9 ps to +4.7 ps in
the stage (hold at FF +1.1 ps). Read afterwards on the stage's database with
both corners loaded (+6.9 ps there), the worst path is ``row_out_ready[0]``
into ``g_row[0].u_out.row_out_data[26]``, run 11's worst setup path too: its
input budget counts from the register nearest the mean arrival, now
``u_dist.g_column[1].column_data[28]``, behind column 1's clock gate, which the
trim swapped to LVT. The trim moves the reference of the port budgets as well
as the leaves, and does not yet weigh that. The run stopped at the
end of the ECO stage: no final database, GDS or sign-off run.

Setup kept through the hold rounds (run 12v)
--------------------------------------------

Run 12's routed database through the ECO stage of commit ``11e83dc``, in the
same build as run 12s, stopped after the stage. Two changes: each hold round
reads setup at SS again with the slow corner's port budgets and puts back the
RVT swaps on paths left within 5 ps of setup, and the trim leaves alone the
32 clock cells above the two registers that the port budgets refer to
(``g_row[2].u_in.g_entry[1].entry[27]`` for the slow corner,
``g_row[3].u_out.g_entry[14].entry[6]`` for the fast one). From the stage's
report (``5_2_eco.txt``)::

    step 2: 60 clock gates and leaves outside the aim, 91 cells swapped
    flat boundary skew (step2) at SS: worst 51.3 ps, 3 of 4248 pairs over 30 ps
    flat boundary skew (step2) at FF: worst 48.6 ps, 20 of 4248 pairs over 30 ps
    hold round 4 (swaps): 8 endpoints within 1 ps of hold at FF, 12 buffers to RVT, worst now 0.9 ps
      4 buffers put back, their paths within 5.0 ps of setup at SS
    after the swaps
      slow setup 45.1 ps, hold 21.3 ps (port budgets of the slow corner)
      fast setup 243.9 ps, hold 1.1 ps (port budgets of the fast corner)

The trim made the same 91 swaps as in run 12s, so neither reference register
sat below a swapped cell here. Setup at SS after the hold rounds is +45.1 ps
(run 12s: +4.7 ps), with hold at FF at +1.1 ps: the loss in run 12s came from
RVT swaps judged only at FF. No final database, GDS or sign-off run was made
from this stage.

Shared clock buffers in the trim (run 12w)
------------------------------------------

Run 12's routed database through the ECO stage of commit ``f303c3c``, in the
same build, stopped after the stage. The trim gains a third step: a leaf still
outside the 20 ps aim after its own swaps takes a swap at a buffer further up
that clocks other leaves too, where every boundary leaf below that buffer has
room for the shift. From ``5_2_eco.txt``::

    step 3: 37 leaves outside the aim, 6 shared buffers swapped
    flat boundary skew (step2) at SS: worst 45.0 ps, 3 of 4248 pairs over 30 ps
    flat boundary skew (step2) at FF: worst 46.0 ps, 8 of 4248 pairs over 30 ps
    after the swaps
      slow setup 35.5 ps, hold 21.3 ps (port budgets of the slow corner)
      fast setup 241.3 ps, hold 1.0 ps (port budgets of the fast corner)

``clkbuf_2_3_1_clk_core_regs`` to SLVT brought ``u_flow.tile_stall`` within
30 ps at SS; at FF it stays 30.0 to 33.8 ps late against 8 tiles' ``stall_q``.
Row 2's ``near_full`` stays 45.0 ps late at SS and 46.0 ps at FF: its leaf
hangs behind a BUFx2 delay buffer that the tree stage chose, and no swap moves
it that far. New over the limit at SS: ``u_core_reset.rst_n`` against two
row 0 tiles' ``reset_q`` (31.5 and 30.7 ps early), below the buffers swapped
for column 3's leaves. No final database was made from this stage.

Windows from every partner (runs 12x to 12z)
--------------------------------------------

In run 12w the shared swaps moved ``u_core_reset.rst_n`` 18.6 ps earlier,
outside the window that its 16 pairs allow at SS (-6.9 to +17.9 ps from the
flat report). Run 12x (commit ``7771f69``) printed each shared swap's window,
and run 12y (``b6d48ea``) read every boundary leaf below a shared swap before
and after it: neither barred the swap, so the window itself was wrong. The
trim's reading of the flat report built each register's partner list with
``dict lappend found $top $corner.partners $partner``; ``dict lappend`` takes
one key, so the partner went in as a new key of the register's record and
each window held only the last partner listed, the pair nearest in skew.
Every window of runs 12s to 12y was therefore too wide. With the list built
properly (run 12z, commit ``2e29afb``; the same database and stage)::

    step 2: 62 clock gates and leaves outside the aim, 94 cells swapped
    step 3: 37 leaves outside the aim, 2 shared buffers swapped
    flat boundary skew (step2) at SS: worst 45.0 ps, 3 of 4248 pairs over 30 ps
    flat boundary skew (step2) at FF: worst 46.0 ps, 20 of 4248 pairs over 30 ps
    after the swaps
      slow setup 6.7 ps, hold 21.3 ps (port budgets of the slow corner)
      fast setup 231.1 ps, hold 1.2 ps (port budgets of the fast corner)

Over 30 ps: ``near_full`` of row 2 (45.0 ps at SS, 46.0 ps at FF),
``u_flow.tile_stall`` against 14 tiles' ``stall_q`` at FF (up to 39.3 ps) and
against 2 at SS (31.5 ps), and row 0's FIFO ``count`` bits at FF (32.3 ps).
With the true windows no shared swap can bring ``tile_stall`` earlier without
taking another leaf out of its own. Setup at SS fell to +6.7 ps in the hold
rounds, above the 5 ps that they keep. The routed trim alone does not close
boundary skew on this database; the tree stage's later passes (run
pea_array-13c) address ``near_full`` and ``tile_stall`` before routing.

Boundary leaves in passes (run 13c)
-----------------------------------

Run 12's placement (``3_place.odb``, identical to run 11's) from the tree
stage at commit ``a26abff``, with run 11's tile. The boundary step judges its
leaves in up to three passes; a later pass takes each leaf more than 15 ps
from its target, takes its own delay chain out and chooses again. From the
tree stage's log::

    boundary leaves, pass 1: 164 leaves changed: 2735 registers measured, worst 45.1 ps from its tiles at slow, 317 over 15 ps
    boundary leaves, pass 1: 164 leaves changed: 2735 registers measured, worst 41.4 ps from its tiles at fast, 283 over 15 ps
    boundary leaves, pass 2: 7 leaves changed: 2735 registers measured, worst 34.1 ps from its tiles at slow, 292 over 15 ps
    boundary leaves, pass 2: 7 leaves changed: 2735 registers measured, worst 28.8 ps from its tiles at fast, 275 over 15 ps
    boundary leaves, pass 3: 0 leaves changed: 2735 registers measured, worst 34.1 ps from its tiles at slow, 292 over 15 ps
    boundary leaf clknet_leaf_37_clk_core_regs (1 registers, pass 2): +23.4 / +30.7 ps at SS / FF without its 1 delay buffers, feed 3, worse corner now +12.1 ps
    boundary leaf clknet_leaf_20_clk_core_regs (1 registers, pass 2): +18.2 / +22.2 ps at SS / FF, feed 2, worse corner now -10.5 ps
    slow setup 30.333291555409453, hold 14.601264700155214
    fast setup 255.70223818360574, hold -7.2397921280850435

Pass 1 is run 12's step exactly. The second pass took ``near_full``'s leaf
(``clknet_leaf_37``) out of its delay buffer and fed it from further up, and
fed ``tile_stall``'s leaf, which the first pass's later feeds had made late.
What stays over 15 ps is row 2's FIFO entry leaves, 28 to 33 ps late behind
their clock gates, and column 3's distribution leaves, 13 to 16 ps early. The
step took about 30 minutes for the first pass and 10 for each later one.
Global route ended with no overflow. Detailed routing was not started: the
release run's detailed route and sign-off needed the memory (24 GB for one
detailed route of the top), and the session had no time for it after them.

Run 13c routed
--------------

Run 13c's global-routed database was detailed-routed at ``3b36e4b`` (68.1
minutes at 12 threads, 23.1 GB peak, no violation left) and taken through the
ECO stage (``make top-fill``). From ``5_2_eco.txt``::

    flat boundary skew (routed) at SS: worst 58.9 ps, 557 of 4248 pairs over 30 ps
    flat boundary skew (routed) at FF: worst 46.1 ps, 398 of 4248 pairs over 30 ps
    step 2: 150 clock gates and leaves outside the aim, 235 cells swapped
    step 3: 72 leaves outside the aim, 7 shared buffers swapped
    flat boundary skew (step2) at SS: worst 37.1 ps, 209 of 4248 pairs over 30 ps
    flat boundary skew (step2) at FF: worst 39.4 ps, 234 of 4248 pairs over 30 ps
    after the swaps
      slow setup 31.4 ps, hold 20.9 ps (port budgets of the slow corner)
      fast setup 239.1 ps, hold 1.2 ps (port budgets of the fast corner)

``near_full`` and ``u_flow.tile_stall`` are no longer among the pairs over
30 ps. Every pair over the limit is now a row 2 output FIFO entry against
tile (2, 3)'s result registers: before the trim the entries arrived at
583 ps at SS against 570 ps in run 13, and the trim's swaps of their gates
and leaves to SLVT (-18 ps at SS, -6 ps at FF) left them 13 to 20 ps outside
its 20 ps aim. The trim found no shared buffer that it could swap without
taking another boundary leaf outside its window.

The cause is on one net. Reading both routed databases with their extracted
parasitics (``5_2_eco.spef``), the clock path to
``g_row[2].u_out.g_entry[10].entry[28]`` passes the same cells in runs 13
and 13c, and its stage delays agree within 1 ps but at one stage: the 143 um
net from
``clkbuf_1_1_1_clk_core`` (x = 241.8 um) to ``wire5151`` (x = 385.3 um) has
the same resistance in both (2,001 ohm) but 20.6 fF against 14.6 fF, of which
8.9 fF is coupling to ``port_leaf_14_1_net`` (0.5 fF of coupling in run 13),
on one long segment: the router laid that port-leaf feed beside it. Both
ends sit at the same places in both runs. The stage's delay rose from 35.8
to 47.9 ps at SS, and every clock gate below it arrived about 12 ps later.
The placement estimate that the tree stage aims with sees no coupling.

Run 13d takes run 13c's tree-stage database (``4_cts.odb``) and gives the
440 inner clock nets that had no rule (trunk, feeds, delay chains and the
tree's inner levels) the tree builder's double spacing before global routing
(``clock_spacing.tcl``, commit ``5e89fca``). The 616 leaf nets keep the
default rule.

Inner clock nets at double spacing (runs 13d and 13e)
------------------------------------------------------

Run 13d: run 13c's tree-stage database, global route at ``5e89fca`` with
``clock_spacing.tcl`` (440 inner clock nets given double spacing, 616 leaf
nets left at the default rule), detailed route, and the ECO stage. Global
route ended with no overflow (467,660 um against 467,610 um in run 13c) and
342 hold buffers in its repair. Detailed routing took 93.5 minutes at 12
threads against 68.1 for run 13c (25.2 GB peak), with no violation left.

From its ``5_2_eco.txt``::

    routed
      slow setup 51.4 ps, hold 8.2 ps (port budgets of the slow corner)
      fast setup 248.3 ps, hold -5.6 ps (port budgets of the fast corner)
      flat boundary skew (routed) at SS: worst 49.1 ps, 254 of 4248 pairs over 30 ps
      flat boundary skew (routed) at FF: worst 40.3 ps, 123 of 4248 pairs over 30 ps
      step 2: 57 clock gates and leaves outside the aim, 83 cells swapped
      step 3: 37 leaves outside the aim, 10 shared buffers swapped
      flat boundary skew (step2) at SS: worst 22.5 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 30.8 ps, 5 of 4248 pairs over 30 ps

Before the trim the worst pairs were lower than in runs 13 (61.4 / 52.1 ps)
and 13c (58.9 / 46.1 ps), and row 2's FIFO entries came within reach of the
trim's swaps (22.5 ps at SS after it). The 5 pairs left over at FF were row 0's
output FIFO ``count[0..4]`` against tile (0, 3)'s ``res_out_valid``, 30.5 to
30.8 ps. Their leaf (``clknet_leaf_32_clk_core_regs``, fed through a chain
of three port-leaf buffers) had its own cells at SLVT already and took three
shared swaps of -0.9 to -1.9 ps at FF each (-3.7 to -5.2 ps at SS). The
windows of the other boundary leaves below, held within the 20 ps aim, had
then narrowed to -5.3 to -2.6 ps at SS below the third
(``clkbuf_1_1_0_clk_core_regs``), and no further shared swap was taken.

Run 13e: run 13d's routed database through the ECO stage again at
``c80d16e``, where step 3 holds the other leaves below a shared swap within
the limit less 3 ps (27 ps) instead of within the aim; then final, GDS, the
top's views and the own checks, in the same build::

      step 2: 57 clock gates and leaves outside the aim, 83 cells swapped
      step 3: 37 leaves outside the aim, 12 shared buffers swapped
      flat boundary skew (step2) at SS: worst 22.5 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 29.3 ps, 0 of 4248 pairs over 30 ps
    after the swaps
      slow setup 36.9 ps, hold 25.3 ps (port budgets of the slow corner)
      fast setup 245.2 ps, hold 1.4 ps (port budgets of the fast corner)

Leaf 32 took two more shared swaps nearer the register tree's root
(``clkbuf_0_clk_core_regs`` and ``clkbuf_regs_0_clk_core``, 13 boundary leaves
below each, -0.8 and -0.7 ps at FF), and one candidate was put back for taking
another leaf within 3 ps of the limit.

The own checks on run 13e's final database and SPEF::

    make boundary-skew  PASS: 22.5 ps at SS, 29.3 ps at FF, 0 of 4,248 pairs over 30 ps
    make flat-timing    PASS: setup +36.9 ps at SS (func), +437.9 ps (shift);
                        hold +1.4 ps at FF (func), +1.8 ps (shift); 3,832 endpoints across
                        a tile boundary, none failing

The top's hand-off views of run 13e are the committed ones (``30b455f``), and
``signoff run signoff/pea_array.toml --only rebuilt`` passes 7 of 7 items on
run 13e's build. The flow repeats a routed top exactly (run 13 against run
12), so a ``make signoff`` at a commit with these scripts is expected to give
the same database and views; that run has not been made.

Sign-off on run 13e
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pea_array.toml -j 14 --record`` on run 13e's build, in
a clone beside the checkout at ``30b455f`` with the lock compared, took 69
minutes at 14 cores (run 13's top sign-off run at 10: about 1 h 55 min). Its
log is ``pea_array-signoff-13e.txt``, and its figures are the top's rows of
``signoff.csv``::

    FAIL  electrical   11 of 13 items passed, 2757 s
            fail slew/func/SS: 1 pins over; worst wire4968/A 0.3216 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst wire4968/A 0.3216 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2757 s
    PASS  routing      6 of 6 items passed, 4148 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pe_tile: build/signoff/pe_tile/report.json says FAIL
    SIGNOFF FAIL pea_array (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, antenna, faults, record

Setup +36.9 ps at SS and hold +1.39 ps at FF agree with the flat run. DRC,
LVS, routing, IR, power, clocks and the rest pass. ``levels`` reads the tile's
sign-off report of the same build; this resumed build links its tile sign-off
folder to an older run's, whose report is a FAIL. In a ``make signoff`` the
tile's report is written by the same run (run 13: ``levels`` passed).

``wire4968`` (``BUFx6f``) is driven by ``wire4969`` over about 148 um
(repair's long-wire buffers). Run 13's sign-off passed the same check; the
routing around the double-spaced clock nets differs. The ECO stage had no
slew round. It has one from ``7b9b955``: after the hold rounds it reads every
input pin's transition at SS (the tile's and the SRAMs' pins and clock nets
left out) and swaps the driver of each pin over 304 ps to its SLVT twin,
kept where the transition falls and setup at SS and hold at FF keep their
margins on the driver's paths. Run 13d's routed database through the ECO
stage at ``7b9b955`` (run 13f, ECO stage only so far)::

    slew at SS: 10 of 56037 input pins over 304 ps
      wire4968/A 321.6 ps: wire4969 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 315.6 ps; setup 426.4 ps at SS, hold 232.1 ps at FF on its paths
      u_dist.g_column[3].column_data[49]$_DFF_P_/D 309.4 ps: _18636_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL, 273.4 ps; ...
      place3248/A 305.6 ps: place3249 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, 295.3 ps; ...
      after the swaps: 1 of those pins over 304 ps, worst 315.6 ps
    after the slew round
      slow setup 36.9 ps, hold 25.3 ps (port budgets of the slow corner)
      fast setup 245.2 ps, hold 1.4 ps (port budgets of the fast corner)

The stage's extraction gives wire4968/A the same 321.6 ps as sign-off's. The
swap leaves it 4.4 ps inside the limit and above the stage's 304 ps aim. The
trim's choices and the boundary-skew figures are those of run 13e (the round
comes after them and touches no clock net). Run 13f was then taken through
the final stage, GDS and the top's views in the same build. One port arc of
each Liberty view moved (the swapped ``place3249`` is on it), and the committed
views are run 13f's (``f0001cc``; ``--only rebuilt`` 7 of 7). On its final
database ``make boundary-skew`` passes (22.5 ps at SS, 29.3 ps at FF, no pair
over) and ``make flat-timing`` passes (setup +36.9 ps at SS, hold +1.4 ps at
FF). No sign-off run has been made on run 13f, so its slew is the ECO stage's
reading only.
