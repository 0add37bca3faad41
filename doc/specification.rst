Bridle-PEA specification
========================

Bridle-PEA is a processing-element array for a software-radio baseband. It
performs one fused complex multiply-accumulate per tile per cycle on Q1.15
I/Q samples, or independent real operations in each of its PEs. The chip
carries four such arrays. The array is implemented on ASAP7 with
OpenROAD-flow-scripts at 1.000 ns on the core clock (SS, 0.63 V, 100 C),
with hold met at FF.

The design has two levels. ``pe_tile`` holds four PEs and is hardened once.
``pea_array`` is the top. It places 16 tiles in four rows of four columns and
holds the context sequencer, four context SRAMs, the AHB-Lite control port and
the row stream buffers. Ports, registers and timing seen at the boundary are
listed in :doc:`interface`. The reference model in ``model/`` implements every
rule below and is the arbiter of results. A derivative top with a smaller
outline is described in `Derivative pea_array_compact`_.

Sizes and parameters
--------------------

================================  ==========  ==========================================
Item                              Value       Note
================================  ==========  ==========================================
``TILE_COUNT``                    16          12 is accepted (three columns); rows are always 4
Columns ``C``                     4           ``TILE_COUNT / 4``, one context SRAM each
Tile latency                      9 cycles    every tile input pin to output pin, both modes
Context latency                   4 cycles    sequencer address register to tile S1, every tile
Drain tail                        27 steps    ``9 * (C - 1)`` contexts that pop no word
Input FIFO depth                  8 words     one for each row
Output FIFO depth                 16 words    one for each row, plus the output pin register
Tile scan chains ``K``            4
================================  ==========  ==========================================

The plan estimated 24,000 cells for the tile. The first synthesis gave 16,797
cells, and the LVT synthesis that the flow now uses gives 16,500 cells (2,120
um2), placed as 15,593 cells with taps in a die of 63.45 um square (run
pe_tile-03). With about 17,000 cells per finished tile and about 14,000 of the
top's own, 16 tiles come to about 286,000 cells and 12 tiles to about 218,000.
``TILE_COUNT`` stays at 16, the value nearest the planned 396,000. The function
is neither padded nor cut to meet the estimate, so the tile size and the top
outline in this document follow the measured figures.

Number formats
--------------

Operands and results are Q1.15 two's complement (16 bits, range -1.0 to
1.0 - 2^-15). A 32-bit stream word carries I in bits 31:16 and Q in bits 15:0.
A 16x16 product is Q2.30 in 32 bits. The complex sum and difference are Q3.30
in 33 bits. The accumulators are Q10.30 in 40 bits and wrap modulo 2^40.

An accumulator holds at most 255 full-scale terms without wrapping. The 256th
full-scale term can reach 2^39 (for example ``ar = ai = br = bi = -1.0``, where
each Q term is +2.0), which is one more than the largest 40-bit value. Kernels
must therefore clear an accumulator at least every 255 terms of full-scale
data. The model wraps exactly as the hardware does.

Round and saturate
~~~~~~~~~~~~~~~~~~

A value ``v`` with ``f`` fraction bits below the Q1.15 point is converted as
follows.

#. With round enabled, ``r = round_half_even(v / 2^f)``. With round disabled,
   ``r = floor(v / 2^f)`` (an arithmetic shift).
#. With saturate enabled, ``r`` is clamped to -32768 .. 32767. With saturate
   disabled, the low 16 bits of ``r`` are kept.

``f`` is 15 for an accumulator and for multiply-high, and 0 for the other split
operations, whose 17-bit results are only saturated or wrapped.

Tile (``pe_tile``)
------------------

Context word
~~~~~~~~~~~~

Each tile receives a 32-bit context with every word. Fields are listed from the
most significant bit.

=========  ============  ==================================================================
Bits       Field         Meaning
=========  ============  ==================================================================
31         ``fuse``      1 fused complex MAC, 0 split real operations
30:28      ``op3``       PE3 opcode (split mode), unused in fused mode
27:25      ``op2``       PE2 opcode (split mode), unused in fused mode
24:22      ``op1``       PE1 opcode (split mode); result control in fused mode
21:19      ``op0``       PE0 opcode (split mode); accumulator operation in fused mode
18:17      ``asel3``     PE3 A operand select
16:15      ``asel2``     PE2 A operand select
14:13      ``asel1``     PE1 A operand select
12:11      ``asel0``     PE0 A operand select
10         ``bsel3``     PE3 B operand select
9          ``bsel2``     PE2 B operand select
8          ``bsel1``     PE1 B operand select
7          ``bsel0``     PE0 B operand select
6:4        ``rf_index``  register file entry, shared by the four PEs for read and write
3          ``rf_we``     register file write enable
2          ``round_en``  round half to even (else truncate)
1          ``sat_en``    saturate (else wrap)
0          ``pair``      split result pair: 0 is PE0 and PE1, 1 is PE2 and PE3
=========  ============  ==================================================================

The all-zero context is the idle context: split mode, every PE a no-operation,
so that every result word passes through unchanged.

A select (``asel``): 0 operand word I half, 1 operand word Q half, 2 result
word I half, 3 result word Q half, all taken from the words that enter the tile
together.

B select (``bsel``): 0 the PE's own register file entry ``rf_index``, 1 the
partner half of the A operand's source (Q for I and I for Q, of the same word).

Split opcodes (``op0`` to ``op3``), with 16-bit operands A and B:

====  ========  ==================================================================
Code  Name      Result
====  ========  ==================================================================
0     ``NOP``   0; the PE writes no register file entry
1     ``ADD``   A + B, saturated or wrapped
2     ``SUB``   A - B, saturated or wrapped
3     ``MULH``  A * B as Q2.30, rounded (or truncated) to Q1.15, saturated or wrapped
4     ``ASR``   A shifted right arithmetically by B[3:0]
5     ``MIN``   the smaller of A and B, signed
6     ``MAX``   the larger of A and B, signed
7     ``MOV``   A
====  ========  ==================================================================

Fused accumulator operation (``op0[1:0]``; ``op0[2]`` is ignored):

====  ===========  =====================================================
Code  Name         New accumulator values (I and Q)
====  ===========  =====================================================
0     ``ACC``      I + (P0 - P1), Q + (P2 + P3)
1     ``CLRACC``   P0 - P1, P2 + P3
2     ``LOAD``     A0 * 2^15, A1 * 2^15 (the A operands of PE0 and PE1)
3     ``HOLD``     unchanged
====  ===========  =====================================================

Pi is the 32-bit product Ai * Bi of PE i. The kernel chooses the selects so
that PE0 forms ar*br, PE1 ai*bi, PE2 ar*bi and PE3 ai*br, which gives the
complex product (ar + j ai)(br + j bi) in the I and Q sums.

Fused result control (``op1[1:0]``; ``op1[2]`` is ignored):

====  =========  ==============================================================
Code  Name       Result word leaving the tile
====  =========  ==============================================================
0     ``PASS``   the result word from the west, with its valid bit
1     ``EMIT``   own word: rounded I accumulator in 31:16, rounded Q in 15:0, valid
2     ``DROP``   no word: valid clear, data zero
3     ``PASS``   as code 0
====  =========  ==============================================================

In split mode the pair selected by ``pair`` forms the own word, with the
lower-numbered PE in bits 31:16. If both opcodes of that pair are ``NOP``, the
result word from the west passes with its valid bit. Otherwise the own word is
sent, valid. A PE with ``NOP`` contributes 0 to its half.

Valid words
~~~~~~~~~~~

The operand word's valid bit qualifies the whole word. A word whose operand
valid is clear changes no accumulator and no register file, and the result
word from the west passes through unchanged in both modes. The data of invalid
words passes unchanged on both streams. The result stream's valid bit is
carried with the result word and does not gate computation. A split-mode word
leaves both accumulators unchanged, and ``EMIT`` sends the accumulators as
they stand after the word's own accumulator operation.

Register file
~~~~~~~~~~~~~

Each PE has eight 16-bit entries, cleared by reset. The entry ``rf_index`` is
read as the B operand in S1. All writes happen in one stage, S7, so that two
words never write one PE's file in the same cycle. A valid word with ``rf_we``
set writes entry ``rf_index`` of each PE as follows.

* Split mode: each PE whose opcode is not ``NOP`` writes its own result,
  whichever pair forms the result word.
* Fused mode: PE0 and PE1 write the rounded I accumulator, PE2 and PE3 the
  rounded Q accumulator, with the word's own round and saturate settings and
  whatever its result control.

There is no forwarding. A word written by word n is first read by word n + 7,
counted in advancing cycles. Words n + 1 to n + 6 read the old value.

Pipeline
~~~~~~~~

The tile has nine register stages, S0 to S8, in both modes. Register names
begin with their stage (``s5_acc_i``, for example).

=====  =========================================  =================================
Stage  Fused mode                                 Split mode
=====  =========================================  =================================
S0     input registers: operand, result, context  same
S1     operand crossbar, register file read       same
S2     partial products, first compression        ALU operation, partial products
S3     final compression, 32-bit product          delay; MULH product
S4     complex sum and difference, 33 bits        delay
S5     40-bit accumulate (single-cycle loop)      delay
S6     round and saturate, one lane for each PE   round and saturate
S7     result select, merge, register file write  same
S8     output registers                           same
=====  =========================================  =================================

The operand word passes through all nine stages unchanged, so that
``op_out`` is ``op_in`` nine advancing cycles later. The context fields travel
with the word, so that a word is processed wholly under the context that was in
the S0 context register when the word was in S0.

The stall input is registered in the tile (the stall register), which
samples ``stall`` at every edge and is not cleared by reset. While that
register is set, no stage advances. Every stage is clocked through a clock gate,
one for each stage and PE, whose enable is the advance or the reset and whose
test enable is ``scan_en``. The tile's reset input is registered in the tile
and clears every stage, the accumulators and the register files, also while the
tile is stalled. The stages are cleared at every edge at which that register
is set. The first word taken after a reset is the one at the second edge that
samples ``rst_core_n`` high. The tile's reset has no minimum length of its own:
one edge with the reset register set clears every register of the tile.

The context S0 register loads ``ctx_data`` when ``ctx_valid`` is set and the
idle context (zero) when it is clear.

Array (``pea_array``)
---------------------

Structure
~~~~~~~~~

Tile (r, c) is in row r and column c. Row r's input stream enters column 0 on
both its operand and result ports, and the result stream leaving column
``C - 1`` is row r's output stream. The operand stream leaving column
``C - 1`` is not used. Tile chains of scan are joined west to east.

Each column c has a context SRAM of 256 words of 128 bits. Bits
``32*r + 31 : 32*r`` of word a are the context of tile (r, c) at context
address a.

Lockstep advance
~~~~~~~~~~~~~~~~

The array advances in lockstep. In every cycle the flow control decides
whether the array advances, and every tile, the sequencer, the context pipeline
and the row buffers act on that decision at the same clock edge. The decision
is registered and passes a distribution register and the tile's stall register,
so that it takes effect at the fourth edge after the cycle in which it is made.
Every consumer at the top uses a copy of the decision delayed to that edge.

While the sequencer runs, the array holds if ``array_stall`` is set, if the
input FIFO of an enabled row has no word for a step that pops, or if an output
FIFO could overflow. While the sequencer is stopped it holds only for
``array_stall`` or a possible output overflow, and invalid words enter every
row, so that the pipeline drains. An output FIFO that could overflow holds the
array whether or not its row is enabled. A hold is visible at the ports only as
ready and valid. It never drops, duplicates or reorders a word and never changes
a result.

Sequencer
~~~~~~~~~

The sequencer produces one context address, a step, in each advancing cycle of
a run. Its settings are copied from the AHB registers when a start is
accepted. A run steps through the address program below, then through the
drain tail, and then stops and sets done. A start clears neither the
accumulators nor the register files; only a core reset does.

::

    addr = OUTER_FIRST; inner = INNER_REPEAT; outer = OUTER_REPEAT
    loop:
        emit addr (pops one word in each enabled row)
        if addr == INNER_LAST and inner != 0:   inner -= 1; addr = INNER_FIRST
        elif addr == OUTER_LAST and outer != 0: outer -= 1; inner = INNER_REPEAT; addr = OUTER_FIRST
        elif addr == OUTER_LAST:                break
        else:                                   addr = addr + 1 (mod 256)
    for i in 0 .. 9*(C-1) - 1:
        emit TAIL_FIRST + i (mod 256), popping no word

The inner test comes first, so an inner loop that ends on ``OUTER_LAST`` still
repeats. A stop command ends the program after the step in progress and starts
the tail. A stop that arrives before step 0 has been loaded sends the run
straight to the tail, so that a run waiting on empty input FIFOs can always be
ended. A stop during the tail or while stopped has no effect. ``RUNNING`` stays
set, and ``DONE`` waits, until the last tail step has left the address
register, and commits and starts are refused until then.

The tail exists because a word reaches column c 9c cycles after column 0 while
all columns change context together. The word popped at step k meets context
step k at column 0, step k + 9 at column 1 and step k + 9c at column c. The tail
steps supply the contexts that the last words need in columns 1 to ``C - 1``,
and while they run the input FIFOs are ignored and invalid words enter.

Row-enable mask: a disabled row pops no word, receives invalid words and never
holds the array for an empty input. Its output FIFO still holds the array
before it could overflow.

Context path and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM address comes from the sequencer's next-address value, which holds the
current address during a hold, and ``ce_in`` is high while a run lasts. The
SRAM's own input register is therefore the address register of the sequencer.
The context passes the SRAM output register (edge 1), the column distribution
register (edge 2), the tile S0 context register (edge 3) and tile S1 (edge 4),
every one of them holding when the array holds. The context latency is 4
advancing cycles at every tile, against a limit of 6. The context is
qualified by ``ctx_valid``, which is set for the steps of a run and clear
otherwise, so that a stopped array runs the idle context.

The k-th word popped from a row in a run enters column 0's S1 with context step
k. Context step k is loaded into the address register at the fourth rising edge
after the edge that first samples ``array_stall`` low, plus k advancing cycles,
when a start is pending under ``array_stall`` and no output FIFO is near full.
This is how a kernel is aligned with its data.

Measuring the latencies at the ports
------------------------------------

Both latencies are measured by the top-level testbench at every tile instance,
from the ports alone, in runs without holds.

Row latency: with every tile idle, a word accepted on ``row_in`` appears on
``row_out``. Its row latency is fixed, and the output buffer adds 2 cycles: a
word loaded into the last column's S8 at edge X is on ``row_out`` after edge
X + 2 if the output FIFO is empty.

Tile latency: one tile at a time, (r, c), is given a context that emits its
own result (split ``MOV`` of the operand word, or a fused ``EMIT``) at exactly
one step s, with every other tile idle. Words carry their index, so the emitted
word shows which word n was in tile (r, c)'s S1 at step s. The arrival step
``s - n`` at column c, less that at column c - 1, is the latency of tile
(r, c - 1). The last column's latency is the number of edges from step s at
its S1 to the edge after which the word is on ``row_out``. That count leaves
out the tile's S0 edge and includes the output buffer's second register, so it
equals the tile latency. Both modes are measured at every tile.

Context latency: in the same runs the time of step s at the address register is
known from the ``array_stall`` fall, and the time the emitted word was in S1 is
known from its arrival on ``row_out``. Their difference is the context latency
of the tile.

Control domain and crossings
----------------------------

The AHB-Lite slave runs on ``clk_fabric`` (400 MHz, asynchronous to
``clk_core``). It holds the 512-bit staging buffer and the sequencer settings.
Commands (commit, start, stop) cross to the core domain over one four-phase
request and acknowledge handshake. The command, its context address, the
staging buffer and the settings are held stable from the request's rise to the
acknowledge's fall, which qualifies them as crossing data. The core decides
each command from the sequencer's own state and returns the verdict with the
acknowledge. The fabric side keeps no copy of the sequencer state.

=========  ==========================================================================
Command    Core verdict
=========  ==========================================================================
commit     accepted while stopped: the four SRAMs are written at the address; refused while running
start      accepted while stopped: settings copied, run begins; refused while running
stop       always accepted: a running program enters its tail
=========  ==========================================================================

A command completes on the bus only when its acknowledge returns: OKAY if
accepted, ERROR if refused or abandoned. Status crosses back through two-flop
synchronizers: running, done and the core reset state.

Resets
~~~~~~

Each domain has its own active-low reset port, ``rst_core_n`` and
``rst_fabric_n``, synchronized by a two-flop synchronizer in its own domain and
then used as a synchronous reset. In ``test_mode`` the port bypasses the
synchronizer. Each reset must be held low for at least 8 ``clk_core`` cycles
and at least 4 ``clk_fabric`` cycles (10 ns at the nominal clocks). That length
lets both synchronizers, the reset distribution registers, the tiles' own reset
registers and the other domain's status synchronizer see it.

The ports reach their reset values at the fourth edge of their clock,
counting the edge that first samples the reset pin low as the first (two
synchronizer stages, the reset tree register and the port register), or at the
second edge in ``test_mode``. A core reset does not lower ``ahb_hreadyout``, and
a fabric reset does not touch the row ports. ``ahb_hreadyout`` rises again at
the sixth fabric edge, counting the edge that first samples ``rst_fabric_n``
high as the first (two synchronizer stages, the reset tree register, two stages
that keep the crossing data until the core has released it, and the port
register), or at the fourth edge in ``test_mode``. ``CORE_RESET`` follows
``rst_core_n`` by up to four ``clk_core`` cycles (two in ``test_mode``) and two
``clk_fabric`` cycles, 9 ns at the nominal clocks, in both directions.

A core reset alone clears the sequencer (stopped, not done), the flow control,
the row FIFOs, the context pipeline and every tile. ``row_in_ready`` and
``row_out_valid`` are low while it lasts. Words taken before ``row_in_ready``
falls are cleared with the FIFO. SRAM contents are not cleared.

The core executes a command at the edge at which its request synchronizer first
shows the request, and no later than the third edge that samples ``rst_core_n``
low. From the fourth such edge no command is executed until the request has
been seen low after the reset. A core reset clears neither the acknowledge nor
the verdict, and the acknowledge of an executed command stays high until the
core sees the request low. The core reset state is registered once more before
it crosses, so that the fabric sees the acknowledge of an executed command no
later than the reset, and it answers from the acknowledge when both arrive
together. The response therefore always agrees with the effect.

* OKAY: the core accepted the command. A commit's SRAM write stands even if a
  core reset follows. A started run is stopped by such a reset, after which
  ``RUNNING`` and ``DONE`` read 0. The OKAY can come up to three ``clk_core``
  cycles and three ``clk_fabric`` cycles (10.5 ns) after ``rst_core_n`` falls.
* ERROR with ``REFUSED``: the core refused the command because the sequencer
  was running.
* ERROR with ``ABANDONED``: the core did not execute the command, because it was
  in reset when the command was issued or the reset reached the fabric before
  an acknowledge. An abandoned commit has written nothing and an abandoned start
  has started nothing.

An accepted start sets ``RUNNING`` and clears ``DONE`` at the core edge that
raises the acknowledge, and both are visible in ``STATUS`` no later than the
OKAY. At the end of a run ``RUNNING`` falls and ``DONE`` rises at one core edge.
They cross through separate synchronizers, so a read at that moment can see
both at 0 or both at 1 for one fabric cycle.

A fabric reset alone clears the staging buffer, the settings, the status
sticky bits and the fabric's half of the handshake. The staging buffer, the
settings and the command are cleared two fabric cycles after the request
drops, so that a command that the core has already seen is executed with its
own data. ``ahb_hreadyout`` is low
while it lasts, so no transfer is accepted. The core sees the request fall and
completes its half. A command whose request the core had already seen is
executed. The sequencer and the data path are not affected. ``rst_fabric_n`` is
the bus's reset, so the AHB-Lite master is reset with it and a transfer in
flight has no response. ``RUNNING`` and ``DONE`` show whether a start or stop
was executed, and software repeats a commit that may have met a fabric reset.

Floorplan
---------

The tile is square, with its side set by 62% utilization of the placed
standard cells, taps included, after scan, clock tree and repair. That gives a
die of 64.80 x 64.80 um (4,199 um2), on which the signed-off tile (run
pe_tile-06) has a utilization of 62.2%. Context,
stall, clock, reset and scan control enter on the north edge. The operand and
result streams and the scan chains enter on the west edge and leave on the
east edge at matched positions. The PEs sit in a row from west to east in the
order PE0 to PE3, so that each accumulator pair is adjacent. The tile routes on
M1 to M5, its power grid is M1 and M2 rails with M5 straps, and its supply pins
are the M5 straps.

The top places the tiles in a 4x4 grid with 10 um channels. The north strip
holds the four SRAMs, one above each column with its pins facing that column's
distribution registers, and the control block between columns 1 and 2, under
the AHB pins. The row input FIFOs sit in the west margin beside their rows and
the output FIFOs in the east margin. The outline is 1.2:1.

The tile grid is 289.15 um square, four tiles at a pitch of 74.78 um (the
channel is 9.98 um, 10 um rounded down to the M4 and M5 track pitch). The
height adds a south margin of one channel and the north strip of 99.98 um
(the channel to row 0, the 84 um SRAMs and a 3 um halo above and below them),
which gives 399.33 um on the row grid. The width is 1.2 times that, 479.20 um,
and leaves west and east margins of 95.0 um for the row FIFOs. The top's die is
therefore 479.196 x 399.330 um (0.1914 mm2).

Each column's SRAM output registers are placed in a 12 um strip beside the
SRAM's pin edge, and its distribution registers in the strip between the SRAM
and row 0, each group with its clock gate, so that each gated clock tree stays
local. The top routes on M1
to M7 and uses M8 and M9 for the power mesh.

Clocking
--------

``clk_core`` enters on the north edge above the control block. A trunk with its
buffers in the channel crossings feeds the 16 tile clock pins, which sit at the
middle of each tile's north edge, early by the tile's insertion delay so that
registers on both sides of a tile boundary are clocked within 30 ps of each
other (10 ps for the trunk and 10 ps for each level's port registers). The
top's own registers, the SRAM clock pins and the row buffers hang on the
flow's tree. ``clk_fabric`` has its own small tree in the control block. Clock
gates are ICG cells behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``.

The trunk and its delay buffers are SLVT, so that the trunk slows from FF to SS
by about the same share as the top's register tree, and the offset of the tile
pins holds at both corners. The top's hold repair keeps 10 ps more than the
clock's 8 ps uncertainty on every register fed from a tile output. The tile's
Liberty views read those paths up to 9.3 ps better at FF than flat timing of
the tile inside the top (run pea_array-09), because ``write_timing_model``
carries no derate in its arcs and writes the late clock-to-output in the fast
view.

Power
-----

The static IR-drop limit of 3% is shared as 0.5% inside the tile and 2.5% at
the top, since their drops add. Each context SRAM is counted at 3 mW at
1.0 GHz. SLVT cells are at most 32% of the cells of each level.

Scan
----

Every flip-flop is scanned. Scan flops are swapped in after the floorplan and
chains are stitched by placement after global placement. Each chain belongs to
one clock domain and none ends on a synchronizer's first stage. The tile's K
chains run west to east. The top joins each tile's chains to its eastern
neighbour's, giving one top chain for each tile chain in each row, and the top's
own core and fabric registers form separate chains.

Derivative pea_array_compact
----------------------------

``pea_array_compact`` is ``pea_array`` with each context SRAM built from two
``fakeram_256x64`` macros in place of one ``fakeram_256x128``. Release 1.0 of
``pea_array`` has a die of 479.196 x 399.330 um (191,357 um2) around a tile
grid that covers 67,185 um2. Its height is set by the 84 um SRAM in the north
strip, and the 1.2:1 outline then sets the width, so the west and east margins
are 95.022 um wide and hold little beyond the row FIFOs. The halves are 42 um
tall, which lowers the north strip by 42 um and shrinks the die by 20%.

The function, the ports and their budgets, the clocks, the ``func`` and
``shift`` modes, both latencies and every limit of this specification are
those of ``pea_array``. The tile is the released ``pe_tile``, unchanged, and is
read through the same LEF and Liberty views. The top module keeps the name
``pea_array``. The derivative has its own design file
(``designs/pea_array_compact.json``), flow configuration
(``flow/pea_array_compact/``) and sign-off configuration
(``signoff/pea_array_compact.toml``), and ``make signoff-compact`` builds the
tile and the derivative in the way that ``make signoff`` builds release 1.0.
The RTL of release 1.0 is unchanged, and the flow scripts that both tops
share select the pairs only for the derivative
(``TOP_DESIGN=pea_array_compact``). ``pea_array_tb`` runs on the derivative
unchanged.

The geometry below is that written for the derivative by
``flow/pea_array/floorplan.py --pairs`` (``floorplan/summary.txt`` and
``floorplan/floorplan.tcl`` of its build). None of it is a placed or routed
result.

=========================  =======================  ==============================
Item                       ``pea_array``            ``pea_array_compact``
=========================  =======================  ==============================
Context SRAM of a column   one ``fakeram_256x128``  two ``fakeram_256x64``
SRAM height                84 um                    42 um
North strip                99.984 um                57.984 um
Die                        479.196 x 399.330 um     428.652 x 357.210 um
Die area                   191,357 um2              153,118.8 um2
West and east margins      95.022 um                69.750 um
Control block              between columns 1 and 2  split by clock domain
North pins                 one group at 0.72 um     fabric 0.72 um, core 0.96 um
Transition limit           320 ps (Liberty)         250 ps (SDC)
SRAM power counted         4 x 3 mW                 8 x 3 mW
Bumps                      72 VDD, 72 VSS           56 VDD, 56 VSS
=========================  =======================  ==============================

Context SRAM halves
~~~~~~~~~~~~~~~~~~~

Each column's context SRAM of 256 words of 128 bits is held in two
``fakeram_256x64`` macros (16.72 x 42.0 um) inside the ``ctx_sram`` wrapper.
The derivative's design file reads ``rtl/top/ctx_sram_compact.sv`` in place of
``rtl/top/ctx_sram.sv``. The wrapper's ports (``clk``, ``chip_enable``,
``write_enable``, ``address[7:0]``, ``write_data[127:0]``,
``read_data[127:0]``) are unchanged, so no other RTL differs.

=====  =======================================  =========  =================
Half   Instance                                 Word bits  Contexts of tiles
=====  =======================================  =========  =================
Low    ``u_store.g_column[c].u_sram.u_low``     63:0       (0, c) and (1, c)
High   ``u_store.g_column[c].u_sram.u_high``    127:64     (2, c) and (3, c)
=====  =======================================  =========  =================

Both halves take the wrapper's clock, address, chip enable and write enable,
and each takes its own 64 bits of write and read data. Like the 256x128, the
256x64 has no write mask, so a commit writes all 128 bits of one address in
one cycle. The kit's timing and power views of the two macros differ only in
word width and area. A read therefore returns the whole word at the same edge
as in ``pea_array``, and the context path keeps its latency of 4 advancing
cycles.

Outline
~~~~~~~

The outline is derived as in ``pea_array`` with the 42 um macros in the north
strip. The height is rounded up to the 0.27 um row grid and the width to the
0.054 um site grid.

=====================  ===============  ================================================
Size                   Value (um)       Derivation
=====================  ===============  ================================================
Tile                   64.800 x 64.800  released ``pe_tile``
Channel                9.984            tile pitch of 74.8 um rounded down to 74.784 on
                                        the 0.048 um M4 and M5 track pitch
Tile grid              289.152          3 x 74.784 + 64.800
North strip            57.984           channel to row 0 (9.984), halo (3), macro (42),
                                        halo (3)
South margin           10.000           one channel
Height                 357.210          10.000 + 289.152 + 57.984 = 357.136, rounded up
                                        to 1,323 rows
Width                  428.652          1.2 x 357.210, exactly 7,938 sites
West and east margins  69.750           (428.652 - 289.152) / 2
=====================  ===============  ================================================

The die is 428.652 x 357.210 um, or 153,118.8 um2, which is 20.0% less than
release 1.0. The sign-off goal is a die area of at most 155,000 um2, which
leaves eight rows (2.16 um) of height in hand, since 1,331 rows give 154,976
um2 and 1,332 rows give 155,210 um2.

Tile (r, c) has its lower left corner at x = 69.744 + 74.784c, y = 10.032 +
74.784(3 - r), so row 0 lies from y 234.384 to 299.184 um and row 3 from
10.032 to 74.832 um. The west and east pins keep the heights that they have in
``pea_array``, and the east pins move with the east edge to x 428.652 um.

SRAM pairs
~~~~~~~~~~

The two halves of a column sit side by side as a pair. The low half is on the
west and mirrored (``MY``), so that its pins are on its east edge, and the
high half is on the east as drawn (``R0``), with its pins on its west edge.
Both pin edges face the column's SRAM output registers, which are placed in
the strip between them. The pair is 47.6 um wide, two macros of 16.72 um and
a strip of 14.16 um, which holds the 12 um register strip of ``pea_array``
and a 1.08 um halo on each side. Every macro is upright and never turned,
because its M4 pins can be reached only across a vertical edge.

The pairs of columns 0 and 3 are centred over their columns. The pairs of
columns 1 and 2 sit at their columns' outer edges, which leaves the pocket
between them for the core side of the control block. Every half lies from y
312.192 to 354.192 um.

======  ==============  ==============  ==========================================
Column  Low half x      High half x     Place of the pair
======  ==============  ==============  ==========================================
0       78.336 (MY)     109.216 (R0)    centred (8.592 um from the column's west edge)
1       144.528 (MY)    175.408 (R0)    at the column's west edge
2       236.496 (MY)    267.376 (R0)    at the column's east edge (0.016 um inside)
3       302.688 (MY)    333.568 (R0)    centred (8.592 um from the column's west edge)
======  ==============  ==============  ==========================================

Each column's distribution registers stay in the strip between its pair and
row 0, within the column, as in ``pea_array``.

Control regions
~~~~~~~~~~~~~~~

The lower strip leaves too little room between the pairs of columns 1 and 2
for the whole control block and for the 99 north pins at 0.72 um. The control
block is therefore split by clock domain into two regions. Every register and
clock gate on ``clk_fabric`` but the staging buffer goes to the fabric region
at the north end of the west margin, above row 0's input FIFO and under the
AHB-Lite pins. The core side of the control block goes to the core region, the
pocket between the pairs of columns 1 and 2 under ``clk_core``. After global
placement each group is moved into its box in the order that global placement
gave it, and the detailed placer legalizes it there. The boxes are not fences,
since the detailed placer would then bar from them the logic and the clock and
repair buffers that serve the same registers.

The 512 staging registers are the one exception to the clock-domain split.
Staging bit n is write data bit n mod 128 of column n / 128 (bits 63:0 of the
low half, 127:64 of the high half), and each register sits in its column's
strip between the two halves, beside its half's pin edge and level with its
``wd_in`` pin, among the column's SRAM output registers. Kept in the fabric
region, the buffer's 512 nets crossed the north strip towards the halves, and
global routing over column 0's low half did not converge to a placement that
met setup (run ``pea_array_compact-01``: 21 and 26 rounds of global routing,
-217.8 ps and -136.4 ps of setup after repair). From the strips, only the 32
write data bits, the 16 word enables and the shared enables, reset, scan and
clock nets run east from the fabric region, and each column returns its share
of the read-back multiplexer. Each staging register has three cells of its
own (the write multiplexer and the NAND and inverter on its output), which
need the strip too, so the derivative drops the strip's context output region
(a fence to the detailed placer in ``pea_array``) before the second global
placement, and holds the output registers, their clock gate and the staging
registers where they were put. The strip keeps the utilization limit of the
control regions, and the floorplan check holds every staging register and
every output register to its column's strip.

=======  ========================================  ===============  ==========
Region   Box (um)                                  Size (um)        Area (um2)
=======  ========================================  ===============  ==========
Fabric   (2.160, 299.184) to (69.744, 355.050)     67.584 x 55.866  3775.6
Core     (192.128, 311.112) to (236.496, 355.050)  44.368 x 43.938  1949.4
=======  ========================================  ===============  ==========

The fabric region spans from the west edge of the core area to the west edge
of the tile grid, and from the top of row 0 to the top of the core area. The
core region spans from the east edge of column 1's pair to the west edge of
column 2's pair, and from the SRAMs' row halo (1.08 um below them), which
keeps it clear of the distribution strip's region, to the top of the core area.

======  ==============  ===========================================================
Region  Clock           Logic
======  ==============  ===========================================================
Fabric  ``clk_fabric``  ``u_ahb``: AHB-Lite slave, settings and status
Strips  ``clk_fabric``  ``u_ahb``: staging buffer, 128 bits in each column's strip
                        between its SRAM halves
Fabric  ``clk_fabric``  ``u_fabric_reset``
Fabric  ``clk_fabric``  ``u_command``: acknowledge synchronizer
Fabric  ``clk_fabric``  ``u_status``: running, done and core reset synchronizers
Core    ``clk_core``    ``u_command``: request synchronizer, armed flag,
                        acknowledge and verdict
Core    ``clk_core``    ``u_status``: delayed core reset state
                        (``core_rst_late_n``)
Core    ``clk_core``    ``u_sequencer``
Core    ``clk_core``    ``u_flow``
Core    ``clk_core``    ``u_core_reset``
======  ==============  ===========================================================

The placed utilization of each region, the area of the standard cells inside
it over its own area, must be at most 60%, and so must that of each column's
strip between its halves. The sequencer settings cross the north strip from
the fabric region to the core region, and the staging buffer's AHB-Lite write
data and word enables cross it to the strips, over up to about 330 um. The
paths from the staging buffer into the SRAM halves and from the settings into
the core region are held to the 1.0 ns bound that the SDC puts on every path
between the two clocks. ``clk_fabric`` enters above the fabric region, and
every sink of its tree is in that region or, for the staging buffer, in the
strips between the halves. ``clk_core`` enters at the middle of the north edge above the core
region, and the trunk to the tile clock pins is built as in ``pea_array``.

North pins
~~~~~~~~~~

The north pins form two groups on M5, each with its clock in the middle and
two empty slots on each side of the clock. The fabric group of 90 pins stands
over the fabric region at a 0.72 um pitch, with the AHB-Lite inputs west of
``clk_fabric`` and the outputs east of it. It ends 5.6 um short of column 0's
low half, so that its five easternmost pins (``ahb_hrdata[31:27]``) lie just
east of the west margin. The core group of 9 pins stands at the
middle of the die, over the core region, at a 0.96 um pitch. Every pin is
0.024 um wide and 0.240 um deep.

======  ====================  ===================================================
Group   x (um)                Pins, west to east
======  ====================  ===================================================
Fabric  5.772 to 28.092       ``ahb_hwdata[31]`` to ``ahb_hwdata[0]``
Fabric  28.812 to 36.732      ``ahb_haddr[11]`` to ``ahb_haddr[0]``
Fabric  37.452 to 38.892      ``ahb_hsize[2]`` to ``ahb_hsize[0]``
Fabric  39.612 to 40.332      ``ahb_htrans[1]``, ``ahb_htrans[0]``
Fabric  41.052 to 42.492      ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsel``
Fabric  43.212 to 43.932      ``scan_in[18]``, ``rst_fabric_n``
Fabric  46.092                ``clk_fabric``
Fabric  48.252                ``scan_out[18]``
Fabric  48.972 to 49.692      ``ahb_hreadyout``, ``ahb_hresp``
Fabric  50.412 to 72.732      ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
Core    208.572 to 211.452    ``scan_out[16]``, ``scan_in[16]``, ``test_mode``,
                              ``scan_en``
Core    214.332               ``clk_core``
Core    217.212 to 220.092    ``rst_core_n``, ``array_stall``, ``scan_in[17]``,
                              ``scan_out[17]``
======  ====================  ===================================================

The fabric group takes 94 slots between 5 um from the west edge and 5 um short
of column 0's low half, 68.336 um in all. At the nominal 0.96 um it would need
90.2 um, so the generator closes it to 0.72 um, the largest multiple of the
0.048 um track pitch that fits. The fabric scan chain (bit 18) has both ports
beside ``clk_fabric``, and the top's core chains (bits 16 and 17) beside
``clk_core``.

Transition limit
~~~~~~~~~~~~~~~~

Both SDCs of the derivative set a transition limit of 250 ps on every net
(``set_max_transition 250 [current_design]``), where ``pea_array`` has only the
320 ps of the cell libraries. The tile was closed with 250 ps as its own
limit, but its Liberty views carry no transition limit and give ``ctx_data``
constant setup and hold, so neither repair nor sign-off at the top saw the
edge at a tile pin. In release 1.0 (run 14) the row 3 context nets reached
263.5 ps at ``u_tile_r3_c3/ctx_data[31]`` at SS, with three pins over 250 ps.
With the limit in the top's SDC, repair and the electrical check of sign-off
hold every tile input pin to the edge for which the tile was closed.

The distribution registers stay in the strip above row 0, so the 128
``ctx_data`` nets of tile row 3 again run about 225 to 236 um to their pins.
In run pea_array-13f their last repeater sat beside row 1, up to 153.3 um
from its pin. In the derivative the last repeater of every row 3 context net
must be placed in the channel above row 3 (y 74.832 to 84.816 um), so that
the final segment crosses no tile.

SRAM power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The kit's view of the 256x64 gives its clock pin 1.345 pJ on each rising and
each falling edge and 128.9 uW of leakage, the same as the view of the
256x128. One half therefore draws 2 x 1.345 pJ x 1.0 GHz + 0.129 mW = 2.82 mW
at 1.0 GHz. Each half is counted at 3 mW, like a whole context SRAM, so the
eight halves count 24 mW against the 12 mW of the four macros of
``pea_array``. Counting a half at 1.5 mW would put 12 mW on the SRAMs where
the views give 22.6 mW, and would understate both the power and the current
in the IR-drop analysis. A half holds half the bits of a 256x128 at the same
energy, so the derivative's power and IR-drop figures are upper estimates. They
also rest on the typical-only SRAM view.

The IR-drop share of the top stays at 2.5%. The power grid is built by the
scripts of ``pea_array`` for the new outline, with 56 VDD and 56 VSS bumps at
the same 50 um pitch.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check must hold the placed derivative and its flow settings to
the figures of this section, as listed below. A macro, region, pin or chain
that the check cannot find fails it.

===================  ==========================================================
Item                 Requirement
===================  ==========================================================
Outline              die 428.652 x 357.210 um, with no cell between the core
                     area and the die edge
Tiles                16 ``pe_tile`` in ``R0`` at the grid positions above
SRAM halves          eight ``fakeram_256x64`` at the places and orientations
                     of the pair table, low halves ``MY`` and high halves
                     ``R0``
Fabric region        every register and clock gate on ``clk_fabric`` inside
                     the fabric region's box
Core region          every ``clk_core`` register of ``u_command``,
                     ``u_sequencer``, ``u_flow``, ``u_core_reset`` and
                     ``u_status`` inside the core region's box
Region utilization   at most 60% in each control region
North pins           on M5 at the north edge, the fabric group at a 0.72 um
                     pitch over x 5.772 to 72.732 um, the core group at a
                     0.96 um pitch with ``clk_core`` within 1 um of the middle
West and east pins   on M4 at the west and east edges, at the heights of
                     ``pea_array``
Routing layers       signals on M1 to M7, M8 and M9 for the supply alone
Scan chains          19 chains, each in one clock domain, with bit 18 on
                     ``clk_fabric``
===================  ==========================================================

The die area goal of at most 155,000 um2, the transition limit and the power
count are checked by sign-off.
