Release notes
=============

Release 1.1, pea_array_compact
------------------------------

Release 1.1 adds the derivative top ``pea_array_compact``, which is
``pea_array`` with each context SRAM built from two ``fakeram_256x64``
halves, on a die of 428.652 x 357.210 um (153,118.8 um2, 20.0% less than
release 1.0). Its floorplan is specified in :doc:`specification`, section
Derivative pea_array_compact, and its hand-off in :doc:`integration`, section
pea_array_compact. The release is made by one ``make signoff-compact
JOBS=14 SIGNOFF_FLAGS=--release`` from an empty build in a clean clone, with
the lock compared. That run has not been made, so release 1.1 has no commit
and no verdict yet. Its latest build, run pea_array_compact-04
(``runs/pea_array_compact-04.rst``), is routed clean and misses the items
listed under Weaknesses below and in ``signoff/pending``.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - SRAM wrapper
     - ``rtl/top/ctx_sram_compact.sv`` holds each column's 256x128 store in
       two halves, ``u_low`` (bits 63:0) and ``u_high`` (bits 127:64), behind
       the ports of ``ctx_sram``. No other RTL file differs.
   * - Design file
     - ``designs/pea_array_compact.json`` lists release 1.0's files with the
       new wrapper in place of ``rtl/top/ctx_sram.sv``, and the macros
       ``fakeram_256x64`` and ``pe_tile``. The top module is ``pea_array``.
   * - Flow configuration
     - ``flow/pea_array_compact/config.mk`` runs the flow and scripts of
       ``pea_array`` with the 256x64 views, its own SDC and hooks and the
       results folder ``build/pea_array_compact``. The ECO stage's slew round
       aims at 238 ps, 95% of the new limit.
   * - SDCs
     - ``pea_array_compact_func.sdc`` and ``pea_array_compact_shift.sdc`` are
       release 1.0's constraints with the SRAM derate moved to
       ``fakeram_256x64`` and ``set_max_transition 250 [current_design]``
       (design review row K3).
   * - Floorplan generator
     - ``flow/pea_array/floorplan.py --pairs``, chosen by
       ``TOP_DESIGN=pea_array_compact``, derives the outline with the 42 um
       halves, places the SRAM pairs, writes the two control regions and the
       two north pin groups (fabric at 0.72 um, core at 0.96 um) and sets 56
       VDD and 56 VSS bumps with their IR-drop sources. Macro placement, the
       power grid, the context regions, the ECO stage and the clock trim take
       the halves and the derivative's settings.
   * - Control regions
     - ``flow/pea_array_compact/control_regions.tcl`` moves every register and
       clock gate on ``clk_fabric`` but the staging buffer into the fabric
       region and the core side of the control block into the core region
       after global placement, 2.16 um inside each box. Each staging register
       goes to the strip between its column's SRAM halves, level with its
       ``wd_in`` pin, and the strip's output region is removed (row P5). A
       second global placement with those registers and the SRAM output
       registers held then draws their logic to them (row P1).
   * - Row 3 repeaters
     - ``flow/pea_array_compact/place_repair.tcl`` gives each of the 128 row 3
       ``ctx_data`` pins a ``BUFx4f_ASAP7_75t_L`` of its own in the channel
       above row 3, ahead of the repair of the long nets (row K3).
   * - Acknowledge bound
     - The ``func`` SDC holds ``u_command.acknowledge`` to ``clk_fabric`` to
       500 ps, so that the fabric sees an executed command's acknowledge ahead
       of the status of a core reset that follows it (row P2).
   * - Reset check
     - ``make reset-check`` now holds each control output at its reset value
       from the settle edge, and first drives inputs that push each output
       away from it. It fails on ``tests/faults/top_hresp_reset.patch``, the
       removed reset of ``ahb_hresp`` that release 1.0's check passed, and
       passes on the tile, ``pea_array`` and the derivative. The derivative's
       sign-off configuration lists the patch as a fault
       (``top_hresp_reset``).
   * - Sign-off
     - ``signoff/pea_array_compact.toml`` and its limits keep every limit of
       ``pea_array``, count each half at 3 mW (row K2), add the die area goal
       of at most 155,000 um2 and list the faults of flat timing, boundary
       skew and the view comparison on the derivative.
   * - Make and views
     - ``make signoff-compact`` builds the tile and the derivative as ``make
       signoff`` builds release 1.0. ``TOP_DESIGN=pea_array_compact`` selects
       the derivative in ``make views``, the own checks and the reports of a
       finished top. Its views are named ``pea_array_compact.*`` and hold the
       cell ``pea_array``.
   * - Floorplan check
     - ``flow/pea_array_compact/check_floorplan.py`` holds the placed
       derivative and its flow settings to the specification's section
       Floorplan check.
   * - CI
     - ``make ci`` adds the derivative's function checks and mutants, its
       synthesis on the CI tile views, ``signoff run --early`` on its
       synthesized netlist and the floorplan check on its global placement.
       They run at a lower priority beside the release's checks, and
       ``.ci/run`` counts 11 checks.

What stays
~~~~~~~~~~

The RTL outside the SRAM wrapper is release 1.0's with the row input ready
mend of ``369c693``, which both tops take, and ``pea_array_tb`` runs on the
derivative unchanged. The tile, its flow, its sign-off configuration and its
committed views are those of release 1.0. Of release 1.0's files changed
since its release commit, the ``func`` SDC gained the same acknowledge bound
(``369c693``); the shared ECO script (``flow/pea_array/route_eco.tcl``) names
its path ends before the reads that free them (``0cf17b8``) and has an
optional last step, ``ECO_REROUTE``, off by default in
``flow/pea_array/config.mk`` (``e0d4e6d``); the tree stage gives each SRAM
clock pin a buffer of its own (``flow/pea_array/sram_leaves.tcl``, called
from ``post_cts.tcl``) and lets port leaves take more chain buffers
(``port_leaves.tcl``, both ``57f4bbb``), and moves the boundary registers of a
late shared leaf to a buffer of their own (``boundary_leaves.tcl``) and
repairs long nets and slew after the tree (``post_cts.tcl``, both
``a5ace56``); and the floorplan, macro placement, power grid, context region,
clock trim and tile offset scripts and ``flow/pea_array/rules.mk`` take the
derivative's settings. A build of release 1.0 from this checkout is therefore
not run 14's.

Weaknesses
~~~~~~~~~~

- The control regions are placement targets, not fences. In the first
  placement, fences made the detailed placer fail (DPL-0036). Legalization can
  move a register out of its box (14 of 670 fabric registers up to 1.3 um
  outside in run pea_array_compact-01), and only the floorplan check catches
  it. With the 2.16 um inset that answers this, the second branch of run
  pea_array_compact-01 passed the check at global placement; its legalized
  database was not checked.
- Each SRAM half is counted at 3 mW, the figure of a whole 256x128, so the
  derivative's power and IR-drop figures are upper estimates. They also rest on
  the kit's typical-only SRAM model.
- The SRAM's extra derate covers its clock-to-output delay, not the setup and
  hold of its inputs, which come from the same typical-only view (row P3). No
  top derates them.
- The cell inside the derivative's views is ``pea_array``, the name of release
  1.0's cell, so a chip can use only one of the two releases.
- The derivative's release run has not been made, so release 1.1 has no
  verdict under ``--release``.
- Hold at FF on the derivative: ``make flat-timing`` failed by 0.025 ps in run
  pea_array_compact-03, on 1 endpoint from row 2 column 3's
  ``res_out_data[6]`` into row 2's output FIFO (row P7 of
  :doc:`design_review`), since the ECO stage's hold rounds judge the top with
  the tile's Liberty views and flat timing reads these paths at least 11 ps
  worse. The derivative's ECO hook (``flow/pea_array_compact/route_eco.tcl``)
  runs the hold rounds once more with 20 ps of margin at the row output FIFOs.
  In run pea_array_compact-04 flat timing passes (+1.5 ps at FF in both
  modes), and so does sign-off's slack (hold +1.46 ps at FF, setup +52.0 ps at
  SS).
- Sign-off's ``clocks`` check fails on the derivative: in run
  pea_array_compact-04 the clock pin of ``u_sequencer.pipe_address[0][11]``
  reaches 75.8 ps at TT (at most 60 ps), and 13 of 5,452 pins are over (run
  03: 63.4 ps at ``u_ahb.staging[127]``, 1 pin). The leaves of those pins have
  not been read. The item is in ``signoff/pending``.
- The derivative's routed floorplan check fails in run pea_array_compact-04:
  one SRAM output register of column 2 (``captured[15]``) and one of column 3
  (``captured[54]``) lie in the row just below their ``context_output``
  region, 0.072 um below the halves' bottom edge, where the detailed placer
  put them while reporting no cell in a wrong region. Sign-off's ``faults``
  check then errs on the fault ``sram_half_turned``, whose command is that
  floorplan check and so fails on the clean build too. Both are in
  ``signoff/pending``.
- The last sign-off of the derivative (run pea_array_compact-04, with
  ``--record``) gives SIGNOFF FAIL with 29 checks passing, failing on the two
  items above.
- Boundary skew on the derivative is 20.2 ps at SS and 19.9 ps at FF (run
  pea_array_compact-04; release 1.0's run 14: 22.5 and 29.3 ps), after run 02
  missed it at FF (41.3 ps, row P6). The fix is the derivative's own port-leaf step,
  which reaches deeper into the register tree; release 1.0's scripts do not
  take it.
- The staging buffer departs from K1: its registers sit in the column strips,
  not in the fabric region, since with the buffer in the fabric region global
  routing needed 21 and 26 rounds and setup failed by 217.8 and 136.4 ps (run
  pea_array_compact-01, row P5). The SRAM output regions of those strips are
  removed before the second global placement, so that later legalization
  keeps the output and staging registers in their strips without a fence;
  the floorplan check holds them there.
- The AHB-Lite write data and word enables cross the north strip to the
  column strips, and the sequencer settings to the core region, over up to
  about 330 um, held only by the 1.0 ns bound between the clocks.
- The Liberty views carry no transition limit, so the 250 ps for which the
  block is closed appears only in its SDCs.
- Release 1.0's weaknesses of the shared flow apply to the derivative as well:
  the hold margin that the ECO stage's rounds keep, boundary skew close to its
  30 ps, the ECO stage's delay-cell round left off, the memory that the top's
  detailed route and sign-off run need, and abutment left unchecked.

Release 1.0
-----------

Release 1.0 has one fault in its RTL and one gap in its SDC (design review
row P8). ``row_in_ready`` falls on every other core edge while a row's input
FIFO holds seven words and none is offered, so a source loses cycles while an
entry is free; no word is lost or doubled. The command acknowledge is bounded
only by the 1000 ps crossing bound, so its order ahead of the core reset
status rests on placement. Commit ``369c693`` mends both, with the test
``pea_array_tb:ready_free``, and the tree and ECO stages of ``0277819`` and
``ae283ed`` close the mended top (design review row P9). The mended release
has no top verdict yet: run 21, ``make signoff JOBS=14
SIGNOFF_FLAGS=--release`` from an empty build at ``aef3bba``, gives SIGNOFF
PASS for the tile and builds run 20's top layout again, whose own checks all pass and whose
``lvs`` passes, but has no top verdict yet; run 20, the same flow from the tree stage
on, passes every own check, and its sign-off passed the 24 checks that
reported before it ended without a verdict. So ``8076c05`` stays the release
commit, and the figures below are its own.

Release 1.0 of Bridle-PEA is commit ``8076c05``. It was built by run 14, one
``make signoff JOBS=14 SIGNOFF_FLAGS=--release`` from an empty build in a clean
clone beside the project's checkout at that commit, with the lock compared
(``runs/pea_array-14-release-run.rst``). Its views are those committed at
that commit.

Verdicts
~~~~~~~~

=============  ============================================  =====================================================
Level          Verdict                                       Record
=============  ============================================  =====================================================
``pe_tile``    SIGNOFF PASS under ``--release``, 30 checks   ``runs/pe_tile-signoff-14-release.txt``
``pea_array``  SIGNOFF PASS under ``--release``, 32 checks   ``runs/pea_array-signoff-14-release.txt``
=============  ============================================  =====================================================

The own checks of both levels pass in the same run: the scan shift through
every chain (tile 4 chains of 601 flops, array 19 chains with 43,916 flops),
the reset check (tile 0 of 4 control outputs unknown, array 0 of 12), the
stage slack of the tile (every stage positive at SS, S0 worst at +90.0 ps),
the cell mix (SLVT 0.53% of the tile's cells and 0.84% of the array's, the
tile at 61.90% utilization), flat timing of the array in both modes (setup
+36.9 ps at SS, hold +1.4 ps at FF, none of the 3,832 endpoints across a tile
boundary failing) and boundary skew (22.5 ps at SS, 29.3 ps at FF, no pair
over 30 ps). ``make ci`` passed on a clean clone at the release commit with an
empty HOME (``.ci/run``, 15 minutes).

What the chip receives
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes, for both levels, the GDS, the abstract LEF, late and
``_min`` Liberty views at SS, TT and FF, the final netlist, the SPEF, the SDC of
both modes and a summary of clock insertion and power. The LEF and Liberty views
are committed under ``views/pe_tile`` and ``views/pea_array`` at the release
commit, and sign-off's ``rebuilt`` check confirmed both sets against run 14's
build. The ``views/pea_array`` of this checkout are those of run 20, a build of
the mended release that has no verdict (README, Status). ``make views`` on run 14's build wrote every view and its comparison of the
array's port arcs with flat timing passed at SS, TT and FF (worst view excess
+0.2 ps, against 1 ps). The
integration notes are in :doc:`integration`.

Open items
~~~~~~~~~~

No target of the specification is open. Every figure of the release is in
the README's targets table, and the caveats that the chip team should know
are listed below.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold at FF at the top keeps +1.39 ps in sign-off. The ECO stage's hold
  rounds stop once every path keeps 1 ps, so the margin is no larger.
- Boundary skew passes with 29.3 ps at FF against its 30 ps. The
  boundary-leaf step balances the top's gated leaves on the placement
  estimate, and the routed trim then swaps threshold voltages, so a change of
  placement or routing can move pairs over the limit again (run 13c: 12 ps
  from coupling on one clock net).
- The row 3 context nets' last repeater sits beside row 1, so tile pins see
  edges of up to 263.5 ps at SS. The tile's Liberty view does not model the
  input edge.
- The ECO stage's delay-cell round with incremental routing is off, because
  its detailed route covers the whole die.
- The power and IR-drop figures of the array rest on the context SRAM's
  typical-only view and are estimates.
- The top's sign-off run needs about 16 GB of memory and its detailed route
  25 GB, so neither can run beside another on a 48 GB machine.
- ``make reset-check`` at the top did not catch a removed reset of
  ``ahb_hresp`` in a probe.
- The sign-off command counts the ``s2_emit`` mutant, which ``make
  mutant-proof`` proves equivalent at the tile's ports, as a survivor when its
  draw picks it.
- The first line of the ECO stage's slew round in run 14's log carries a stray
  fragment of a cell name (``BUFx6f_ASAP``) between the old and the new cell.
  Its cause was not traced. Sign-off reads the swapped driver's load pin at
  315.6 ps.
- In this checkout's flow, the ECO stage measures the port registers with
  both corners loaded. On run 19's routed database that measure read
  ``row_out_data[28]`` 9.4 ps later at SS than a one-corner session, as
  sign-off uses, so the stage's 35 ps aim is not sign-off's figure. The cause
  was not traced.
- A build from an empty folder gives a global-route database whose sha1
  differs from that of an earlier build of the same inputs, with equal
  repair figures (runs 17 and 19, runs 20 and 21). The cause was not
  traced.
