Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan alone. Each row gives a case that failed on the
plan as it then stood, the fix now in :doc:`specification`, and the test or run
that covers it. Bench runs are named ``BENCH:RUN`` (for example
``pea_array_tb:holds``). Rows R1 to R9 and L1 to L7 come from the first review,
rows C1 to C6 from the second, and rows D1 to D7 from the sign-off findings of
run pea_array-09. Rows K1 to K3 come from the review of the plan of the
derivative ``pea_array_compact``, rows P1 to P4 from a review of the
derivative as first placed (run pea_array_compact-01), row P5 from its
global routing, row P6 from the boundary-skew check of run
pea_array_compact-02, row P7 from the flat timing of run
pea_array_compact-03, and rows P8 and P9 from the row input ready mend and
the rebuild of release 1.0 (run pea_array-15).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Addresses 10, 11, 12 with a hold at the third edge. With ``ce_in`` high the
       SRAM reads ahead during the hold, so context 11 is lost and 12 runs twice.
       With ``ce_in`` following the advance the kit model drives X.
     - serious
     - The SRAM address comes from the sequencer's next-address value, which holds
       during a hold, with ``ce_in`` high for the whole run. Every context register
       after the SRAM holds with the array.
     - ``pea_array_tb:holds``
   * - R2
     - A kernel on rows 0 and 1 never advances because row 2 is empty. The last
       36 words of a burst stay in the tiles. A start lands at an uncontrolled
       point of the stream.
     - serious
     - Row-enable mask. Words are popped only in the steps of a run. A stopped
       array advances on invalid words and drains. A start under ``array_stall``
       loads step 0 at the fourth edge after the stall is first sampled low.
     - ``pea_array_tb:rows``
   * - R3
     - Fused words followed by split words need PE0's adder in S2 and S5 in the
       same cycle.
     - serious
     - Each PE has its own 16-bit ALU in S2. The 20-bit slices serve only the S5
       accumulate.
     - ``pe_tile_tb:mixed``
   * - R4
     - The per-word controls needed 40 to 53 bits.
     - serious
     - The 32-bit layout of the specification's context table.
     - The context table in the model and both benches; coverage of every field
       value
   * - R5
     - Every stream path of a row shows one total latency, so neither latency can
       be measured for one tile from the ports.
     - serious
     - One tile at a time emits its own word at one known step while the others
       pass words through. The arrival step gives each tile's latency, and the
       ``array_stall`` alignment gives each context latency.
     - ``pea_array_tb:latency`` (each instance printed, FIGURE lines)
   * - R6
     - A core reset while the FIFOs are empty and the array holds leaves every
       stage gate closed, so stale words and sums survive.
     - serious
     - The reset is part of every stage gate's enable.
     - ``pe_tile_tb:reset``, ``pea_array_tb:reset_min`` (minimum length, mid-traffic,
       ``array_stall`` high), gate-level runs from all ones
   * - R7
     - A start or commit in the 2.5 to 5 ns after ``rst_core_n`` falls gets OKAY
       and the core drops it.
     - serious
     - Commands complete only on their acknowledge. An abandoned command answers
       ERROR and sets ``ABANDONED``.
     - ``pea_array_tb:reset_commit`` and ``pea_array_tb:reset_start`` (core reset in
       each fabric cycle around a commit and a start)
   * - R8
     - Hold from a tile's S8 across the 10 um channel to the next tile's S0 fails
       at FF with 30 ps of skew.
     - serious
     - The tile's stream and scan inputs carry a -40 ps minimum input delay, so the
       tile pads its own S0 inputs. The 30 ps skew is shared 10, 10 and 10 ps.
     - ``make flat-timing``, hold at FF on every path through a tile pin, in both
       modes: -8.9 ps on 462 of 3,832 endpoints on run pea_array-09, missed,
       with the tile pins 23.2 ps ahead of the register mean at FF (+4.2 ps on
       run pea_array-08, +10.7 ps on run pea_array-07)
   * - R9
     - The IR-drop split gave the tile five times what it uses and the top less than
       it needs.
     - serious
     - 0.5% for the tile and 2.5% for the top, with bumps given to sign-off as the
       strap segments under each pad.
     - ``signoff`` ir at both levels (tile 0.25% in runs pe_tile-06 and 09; top
       1.15% on VDD and 1.27% on VSS in run pea_array-09, after the straps were
       brought to the last rail under each macro edge; 2.56% on VDD in run
       pea_array-08)
   * - L1
     - Split multiply-high in four PEs needs four rounders.
     - lesser
     - One round and saturate lane for each PE, paired in fused mode.
     - ``pe_tile_tb:split``
   * - L2
     - A commit changes the SRAM output while the sequencer is stopped.
     - lesser
     - None needed. A stopped array runs the idle context because ``ctx_valid`` is
       clear.
     - ``pea_array_tb:commands``
   * - L3
     - A hold inside the context path would lengthen a latency counted in cycles.
     - lesser
     - Both latencies are counted in advancing cycles, and the context path holds
       with the array.
     - ``pea_array_tb:holds``
   * - L4
     - The accumulator wraps after 256 full-scale terms.
     - lesser
     - The bound is stated (255 terms, see C6), and the model wraps the same way.
     - ``pe_tile_tb:bound``
   * - L5
     - Settings written right after a start are not held stable.
     - lesser
     - The core copies the settings when it accepts the start, and they are held
       stable during the handshake. Later writes affect only the next run.
     - ``pea_array_tb:commands``
   * - L6
     - The tile is nearer 74 um than 70 um, and the outline had no south margin.
     - lesser
     - The floorplan generator computes the tile side from the placed cell area and
       the top outline from it.
     - Tile and top placement runs
   * - L7
     - The tile's stall register adds a cycle to the hold decision.
     - lesser
     - It counts as one of the fixed stages. The decision takes effect at the fourth
       edge at every consumer.
     - ``pea_array_tb:holds``, ``pea_array_tb:workload``
   * - C1
     - A run of 100 contexts with one word each: word 99 reaches columns 1 to 3
       after the sequencer has stopped, under an undefined context.
     - serious
     - Every run ends with a drain tail of ``9 * (C - 1)`` steps that pop no word,
       whose contexts serve the last words in the later columns. Done is set after
       the tail. A stop enters the tail.
     - ``pea_array_tb:tail``
   * - C2
     - Tile 0's result and tile 1's own result meet at tile 1's S7 with no rule for
       which one leaves.
     - serious
     - Fused result control in ``op1`` (PASS, EMIT, DROP). In split mode a pair of
       ``NOP`` opcodes passes the west word, otherwise the own word leaves.
     - ``pe_tile_tb:fused``, ``pe_tile_tb:split``
   * - C3
     - A fabric reset during a run clears the fabric's running flag while the
       sequencer runs, so a commit writes the SRAMs under a running kernel.
     - serious
     - The fabric keeps no running flag. The core decides every command from the
       sequencer's state and returns the verdict with the acknowledge.
     - ``pea_array_tb:reset_alone`` (fabric reset during a run, then a refused commit)
   * - C4
     - A row is disabled while its results are still in flight and its output FIFO
       is full, and the array advances into the full FIFO.
     - serious
     - The mask applies only to the empty-input condition. Any output FIFO that
       could overflow holds the array.
     - ``pea_array_tb:rows``
   * - C5
     - Register file write-back had no stage, so a read after a write and two
       writes in one cycle were undefined.
     - serious
     - Every write happens in S7 with no forwarding. Word n + 7 is the first to
       read word n's write.
     - ``pe_tile_tb:regfile``
   * - C6
     - 256 terms of ``-1.0 * -1.0`` reach 2^39 and wrap to -512.0.
     - serious
     - The bound is 255 full-scale terms.
     - ``pe_tile_tb:bound`` and the model's self-test (255 terms against an
       unbounded sum)
   * - D1
     - The routed tile pins plus insertion stood +10.7 ps from the top's register
       mean at SS and -23.2 ps at FF (run pea_array-09). The LVT trunk and its
       delay stages slowed from FF to SS by a larger share than the register tree.
     - serious
     - SLVT trunk and delay stages, balanced on both corners. Port leaves judged
       at SS and FF, emptied buffers removed. Routed offsets are now +15.5 ps at SS
       and -1.6 ps at FF. The trunk's branches keep to separate lines, which
       removed run 10's 24 ps row spread (run 11: tile offsets -1.4 to +8.6 ps at
       SS). Boundary leaves are balanced to their tiles on the placement
       estimate, then trimmed by threshold-voltage swaps on the routed
       database. The inner clock nets are routed at double spacing (coupling
       on one net moved row 2's FIFO gates by 12 ps in run 13c). Boundary skew
       passes in run 14, the release run: 22.5 ps at SS and 29.3 ps at FF, no
       pair over 30 ps (run 13: 51.3 and 48.6 ps).
     - ``make top-tile-offsets`` and ``make boundary-skew`` on runs pea_array-10,
       10b, 11, 13, 13e and 14
   * - D2
     - Flat timing failed input ports into port registers (-16.1 ps at FF) and read
       tile outputs into top registers 9.3 ps worse than sign-off's views.
     - serious
     - The flat check takes the port budgets from the top's own registers, as
       sign-off does. The top's repair keeps 10 ps more hold at registers fed from
       tile outputs. The correlation table is in :doc:`closure`.
     - ``make timing-correlation``, ``make flat-timing`` on runs pea_array-10b,
       13 and 14 (pass in both modes, no tile-boundary endpoint failing; run 14:
       setup +36.9 ps at SS, hold +1.4 ps at FF)
   * - D3
     - The tile's budgets of 600 ps in and 300 ps out let one crossing take more
       than one period.
     - moderate
     - Budgets of 400 ps in (streams) and 650 ps out add up to the period less the
       uncertainty for every crossing kind, as derived in :doc:`interface`.
     - tile sign-off in run pea_array-10 (SIGNOFF PASS)
   * - D4
     - Hold at FF missed by 2.2 ps on five row 3 FIFO registers after routing, with
       no buffer left to swap.
     - serious
     - Hold repair at global route keeps 5 ps in hand. Where a path has nothing
       left to slow, the routed ECO stage makes the capture register's clock leaf
       SLVT. Its delay-cell round with incremental routing is off, because its
       detailed route covers the die.
     - sign-off on run pea_array-10b (SIGNOFF PASS, hold +0.076 ps; run 10 missed
       by 1.7 ps; run 11 missed by 0.77 ps: the ECO's slack bound was given in
       seconds to a search that reads picoseconds, and its port budgets referred
       to another register than sign-off's); sign-off's slack check on runs
       pea_array-11d (hold +1.03 ps) and 12 (setup +43.4 ps, hold +1.05 ps),
       with each corner's own budgets in the ECO stage; the release run 14
       (setup +36.9 ps, hold +1.39 ps)
   * - D5
     - One inverter drove the 226 um ``context_data[235]`` net (322.9 ps at SS), and
       the row 3 context nets reached 1,041.7 ps at the tile pins, which no check saw.
     - serious
     - ``repair_design -max_wire_length 150`` after placement.
     - sign-off electrical on runs pea_array-10, 10b and 14 (run 14: worst
       signal slew 315.6 ps at SS against 320 ps), ``make top-tile-offsets`` (run 14: worst tile input
       edge 263.5 ps at SS)
   * - D6
     - A tile's ``s2_emit`` reset mutant survives the top's control draw.
     - minor
     - Equivalence at the tile's ports under the specified reset, proved by
       induction.
     - ``make mutant-proof`` (in CI); the release run 14's control draw counts
       it as its one survivor and passes with 19 of 20 caught
   * - D7
     - No single ``make signoff`` from an empty build had passed both levels.
     - serious
     - One ``make signoff`` in a clean clone beside the checkout.
     - run pea_array-10 (tile SIGNOFF PASS; the top's sign-off run was ended by
       the out-of-memory killer and has no verdict), run pea_array-10b (top
       SIGNOFF PASS on a resumed run), run pea_array-11 (release run: tile
       SIGNOFF PASS under ``--release``, top fails hold by 0.77 ps), run
       pea_array-13 (tile SIGNOFF PASS; top 29 checks passing, ``rebuilt``
       failing on run 11's committed views), run 14 (release run at
       ``8076c05``: both levels SIGNOFF PASS under ``--release``, own checks pass)
   * - K1
     - With 47.6 um SRAM pairs centred on their columns, the pocket between the
       pairs of columns 1 and 2 is 27.2 x 43.9 um, which holds neither the control
       block nor the 99 north pins at 0.72 um, and the north strip cannot grow.
     - serious
     - The control block is split by clock domain. The fabric side and the AHB-Lite
       pins move to the north end of the west margin (67.6 x 55.9 um), the core side
       stays in the pocket that the pairs of columns 1 and 2 leave at their
       columns' outer edges (44.4 x 43.9 um). The specification states both regions
       and the pin pitches.
     - ``flow/pea_array_compact/check_floorplan.py`` (in CI on the derivative's
       global placement); placement and routing of runs pea_array_compact-01
       and -02. The staging buffer later left the fabric region (row P5).
   * - K2
     - Each 256x64 half counted at 1.5 mW understates the SRAM load, since the kit's
       view draws 1.345 pJ a clock and 129 uW in either size (2.82 mW at 1.0 GHz).
     - moderate
     - Each half is counted at 3 mW in the locked limits, and the derivative's power
       and IR drop are stated as upper estimates.
     - sign-off's power and ir checks on the derivative
   * - K3
     - The 250 ps edge at every tile input pin does not follow from the plan: the
       row 3 context nets run 225 to 236 um again, and release 1.0 reached 263.5 ps
       at ``u_tile_r3_c3/ctx_data[31]``, which the tile's views do not limit.
     - serious
     - The derivative's SDCs set ``set_max_transition 250``, and each row 3 context
       pin gets a repeater of its own in the channel above row 3 (128 BUFx4f,
       ``flow/pea_array_compact/place_repair.tcl``).
     - sign-off's electrical check on the derivative
   * - P1
     - Only the control registers were moved into their regions. Their input logic
       stayed near the SRAM columns (staging registers a median 190 um from the cell
       that feeds them), so each staging bit crossed the north strip twice, and
       global routing began 48,915 over capacity.
     - serious
     - A second global placement with the moved registers held draws their logic
       back (HPWL after legalization from 557,405 to 317,922 um, overflow after two
       rounds from 48,915 to 2,065). The staging registers then take the bottom of
       the fabric region, so that their nets pass below the SRAM halves (overflow
       after two rounds 1,012).
     - placement and global routing of run pea_array_compact-01; placement,
       routing and ECO stage of run pea_array_compact-02
   * - P2
     - The fabric must see an executed command's acknowledge no later than the core
       reset that follows it, but both paths were held only by the 1.0 ns bound
       between the clocks, and the split puts the acknowledge 120 um or more from
       its synchronizer.
     - minor
     - The derivative's SDC holds the acknowledge to 500 ps, which keeps the order
       by at least half a core period.
     - sign-off's slack check on the derivative (placed estimate 226.7 ps);
       ``pea_array_tb:reset_commit`` in RTL
   * - P3
     - The SRAM's extra derate covers its clock-to-output delay, not the 50 ps setup
       and hold of its inputs, which come from the same typical-only view.
     - minor
     - None in either top. The SRAM's input paths are listed in :doc:`closure` with
       their margins, and its timing is stated as an estimate in
       :doc:`integration`.
     - sign-off's slack check at SS and FF
   * - P4
     - The 250 ps limit applies to the clock tree's pins too, and no own script
       measures them.
     - minor
     - The limit is set on the design, as in the tile's SDCs, not with
       ``-clock_path``. Sign-off's electrical check reads every pin of the routed
       top against it, the clock tree's included.
     - sign-off's electrical check on the derivative
   * - P5
     - With the whole staging buffer in the fabric region, its 512 outputs cross
       the north strip to the SRAM halves of all four columns, about 600 nets
       against about 440 M6 tracks over a half. Global routing took 21 and 26
       rounds and ended repair with setup at -217.8 and -136.4 ps in the two
       branches of run pea_array_compact-01.
     - serious
     - Each staging register sits in the strip between the SRAM halves of the
       column that it writes, level with its ``wd_in`` pin, and its write and
       read logic joins it there (``control_regions.tcl``); only the 32 write
       data bits, the word enables and the shared control nets cross. This
       departs from K1 for the staging buffer alone, and the specification
       states it with the run data as its reason. Trial global route after
       two rounds: no overflow and 320,933 um against 1,012 and 414,885 um;
       the build's global route needed 2 extra rounds and ended repair at
       +3.7 ps, and its detailed route and ECO stage ended at +48.1 ps setup
       at SS and +1.9 ps hold at FF.
     - run pea_array_compact-01 (both branches, global route); run
       pea_array_compact-02 (placement, global and detailed route, ECO stage);
       ``check_floorplan.py`` holds each staging register to its strip
   * - P6
     - Row 3's input FIFO port leaves are fed late. The port-leaf step may go
       at most five buffers up the register tree, and for the south-west corner
       those five ended at a branch buffer at the north end of the centre
       channel, so each chain ran north, west over row 0 and down the west
       margin, 300 to 380 um. At the tree stage the leaves stayed 78.6 to 80.7
       ps after the register mean; routed, ``g_row[3].u_in.word_valid`` came
       54 ps after the tile flops that it feeds at SS and FF, and the routed
       trim's swaps, which change cell delay only, took SS to 25.7 ps and FF
       to 41.3 ps. (Run 02's reading put it on the chain's wire share alone.)
     - serious
     - Closed by run pea_array_compact-03. The derivative's own port-leaf step
       (``flow/pea_array_compact/port_leaves.tcl``) goes up to eight buffers
       up, lays each chain round the tiles and SRAMs through the channels, and
       tries up to four extra buffers where a source is early. At the tree
       stage the worst port register is 29.9 ps from the mean at SS (run 02:
       88.2 ps); ``make boundary-skew`` gives 16.4 ps at SS and 19.3 ps at FF
       (run 02: 25.7 and 41.3 ps; release 1.0: 22.5 and 29.3 ps).
     - ``make boundary-skew`` on runs pea_array_compact-02 and -03; sign-off
       ``clocks`` of run pea_array_compact-03
   * - P7
     - The ECO stage's hold rounds judge the top with the tile's Liberty views
       and 10 ps of extra hold uncertainty on the registers fed from the tiles.
       On row 2's output FIFO, fed from row 2 column 3's ``res_out_data``,
       flat timing reads at least 11 ps less hold slack than the views with
       that margin: the rounds ended at +1.0 ps at FF and flat timing at
       -0.03 ps on ``g_row[2].u_out.g_entry[9].entry[6]`` (run 02: +1.9 and
       -0.1 ps on the same family).
     - serious
     - Closed by run pea_array_compact-04. The derivative's ECO hook
       (``flow/pea_array_compact/route_eco.tcl``) runs the hold rounds once
       more, after the shared ones, with 20 ps of hold margin at the row
       output FIFOs' registers (``ECO_TILE_HOLD_PS``). In run
       pea_array_compact-04 these rounds swapped 81 buffers to RVT and three
       capture clock buffers to SLVT and ended at +0.4 ps with that margin.
     - ``make flat-timing`` on run pea_array_compact-03 (fails, 1 endpoint in
       each mode); on run pea_array_compact-04, passes (+1.5 ps at FF in both
       modes)
   * - P8
     - ``row_in_ready`` fell on every other edge while a row's input FIFO held
       seven words and none was offered: the ready register reserved an entry
       for a word that might transfer whether or not ``row_in_valid`` was high.
       The acknowledge of a command was bounded only by the 1000 ps crossing
       bound, so it could reach the fabric with the core reset status that
       follows it one core cycle later.
     - serious
     - Closed in the RTL and SDC (``369c693``). The ready register counts
       ``row_in_ready & row_in_valid``, and the ``func`` SDC of both tops holds
       ``u_command.acknowledge`` to 500 ps into ``clk_fabric``.
     - ``pea_array_tb:ready_free`` (fails on the previous RTL at all four
       rows); sign-off ``constrained`` and ``exceptions`` on the bound
   * - P9
     - ``clock_trunk.tcl`` hangs each SRAM clock pin on the ungated leaf whose
       buffer is nearest. In run pea_array-15 that buffer lay 92.9 um from
       column 0's clock pin (86.6 um for column 3), the pin saw a 207 ps edge
       at FF and arrived 117.6 ps after the launching address register, and
       hold at the SRAM address missed by 15.8 ps. Boundary skew also missed
       at FF (35.0 ps, row 3's ``near_full``).
     - serious
     - Open in part. The SRAM side is closed by run pea_array-16: each SRAM
       clock pin has a buffer of its own, fed from where it lands nearest the
       register mean (``flow/pea_array/sram_leaves.tcl``), and hold at FF is
       met (+1.09 ps flat). Run 16 missed boundary skew at FF on the same
       pair (38.5 ps), since ``near_full`` shared a leaf with port registers
       whose held chain the boundary-leaf step could not pass, and the kit's
       320 ps transition at SS on one context net (``wire4953/A``,
       334.8 ps). Run pea_array-17 moves the boundary registers of such a leaf
       to a buffer of their own and repairs slew after the tree: its
       transition passes (243.7 ps) and ``near_full`` comes to 27.6 ps, but
       nine row 3 output FIFO registers of another shared leaf, which no
       split gained on, stay 35.7 ps from their tile at FF, in run 17 and in
       run pea_array-19 (an empty build at ``ebb691b``). From ``0277819`` a
       split may take extra chain buffers, and the ECO stage holds the port
       registers that such a feed moves (``ae283ed``): run pea_array-20 at
       those commits, from the tree stage on, passes boundary skew (20.6 ps
       at SS, 25.1 ps at FF) and flat timing. Run pea_array-21, ``make
       signoff JOBS=14 SIGNOFF_FLAGS=--release`` from an empty build at
       ``aef3bba``, builds run 20's top layout
       again: its own checks pass, and sign-off's ``lvs`` passes; the top
       has no sign-off verdict yet.
     - ``make flat-timing`` on run pea_array-15 (fails) and on runs
       pea_array-16, 17, 19 and 20 (pass); ``make boundary-skew`` on runs
       pea_array-15, 16, 17 and 19 (fail) and 20 (passes); sign-off ``electrical`` on runs
       16 (fails) and 17 (passes)
