Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan alone. Each row gives a case that failed on the
plan as it then stood, the fix now in :doc:`specification`, and the test or run
that covers it. Bench runs are named ``BENCH:RUN`` (for example
``pea_array_tb:holds``). Rows R1 to R9 and L1 to L7 come from the first review,
rows C1 to C6 from the second.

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
