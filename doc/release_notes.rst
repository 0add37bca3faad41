Release notes, 1.0
==================

Release 1.0 of Bridle-PEA is commit ``8076c05``. It was built by run 14, one
``make signoff JOBS=14 SIGNOFF_FLAGS=--release`` from an empty build in a clean
clone beside the project's checkout at that commit, with the lock compared
(``runs/pea_array-14-release-run.rst``). The commits after it add the run's
records, the figures of these notes, the README, the closure and integration
notes, and ``flow/pea_array/risk_paths.tcl`` (``make top-risk-paths``), which
prints the known-risk paths of a finished build. None of them changes an input
of either level's flow or sign-off run.

Verdicts
--------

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
----------------------

``make views`` writes, for both levels, the GDS, the abstract LEF, late and
``_min`` Liberty views at SS, TT and FF, the final netlist, the SPEF, the SDC of
both modes and a summary of clock insertion and power. The LEF and Liberty views
are committed under ``views/pe_tile`` and ``views/pea_array``, and sign-off's
``rebuilt`` check confirmed both sets against run 14's build. ``make views`` on run 14's build wrote every view and its comparison of the
array's port arcs with flat timing passed at SS, TT and FF (worst view excess
+0.2 ps, against 1 ps). The
integration notes are in :doc:`integration`.

Open items
----------

No target of the specification is open. Every figure of the release is in
the README's targets table, and the caveats that the chip team should know
are listed below.

Known weaknesses
----------------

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
