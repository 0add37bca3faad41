pea_array 08: context register regions, grouped chains and a swap ECO
=====================================================================

Run 07 routed clean but left the clock tree out of shape. The SRAM output and
distribution registers of each column sat behind their own clock gates and
were spread over three channels, so their gated trees drove leaf nets of up
to 127 um on M2 and M3 (182 ps of clock-pin slew at TT, 694 pins over 60 ps).
The spatial scan walk crossed between branches at almost every hop, which
cost about 10,400 hold buffers.

Run 08 restarts from run 07's floorplan with four changes:

- each column's SRAM output registers go into a 12 um strip beside the
  SRAM's pin edge and its distribution registers into the strip between the
  SRAM and row 0, each group with its clock gate, after global placement
  (global placement with the regions set did not converge: the overflow
  stayed near 0.9 for 1,600 iterations and the run was stopped);
- the top's chains visit each clock gate's registers in one run;
- clock nets are routed on M4 to M7;
- the flow SDC times the reset ports' hold as the shift mode does, and the
  trunk is balanced on the mean of both corners.

==================================  =================  =================
Figure                              Run 07             Run 08
==================================  =================  =================
Own cells after the tree            28,215 (run 05)    22,598
Hold buffers after the tree         10,167 (run 05)    3,673
Worst setup after the tree (SS)     +13.6 ps (run 05)  +11.7 ps
Global route overflow               0                  0 (3.66% usage)
Setup at global route (SS)          +0.04 ps           -3.7 ps
Detailed route                      57 min, 0 markers  61 min, 0 markers
Signal wire                         273,491 um         401,382 um
Setup, routed, extracted (SS)       +26.6 ps           +60.9 ps
Hold, routed, extracted (FF)        -15.4 ps           -6.8 ps
Boundary offset, routed (SS / FF)   +49.8 / +16.0 ps   +64.6 / +22.4 ps
==================================  =================  =================

The signal wire grew because the distribution registers now drive all four
tiles of their column from the north strip.

At the tree stage the clock pin of SRAM 0 had 171 ps of slew (it hangs on a
leaf of the clock-gate tree about 50 um away), and the row 3 output FIFO in the
far corner was 60 to 80 ps later than the mean register arrival behind two
repair buffers. Several tree-stage changes were tried on copies of this run
and dropped:

==============================================  ==========================================
Trial at the tree stage                         Result
==============================================  ==========================================
No clock-net repair, buffers every 60 um        register arrivals spread from -180 to
                                                +200 ps around the mean, hold -270 ps
Sink clusters of 10 (30 um) or 16 (40 um)       late tail unchanged, clock slew 298 and
                                                248 ps
Repair buffers moved to the centre of loads     hold repair stopped (RSZ-0064), -17.9 ps
Port-register taps higher in the branch         hold repair stopped, -73.5 ps at FF; with
                                                a feed buffer up to 64 ps late at SS
==============================================  ==========================================

ECO on the routed database
--------------------------

An ECO that added delay buffers and SRAM clock buffers and then routed the
changed nets incrementally rerouted every net instead::

    Completing 30% with 301019 violations.

and was stopped. The ECO stage (``route_eco.tcl``, ahead of the fill) now
swaps cells for their RVT twins only, which keep every pin and wire::

    boundary offset +64.6 ps slow, +22.4 ps fast, mean +43.5 ps
      level 6: 4 cells to RVT, +0.1 ps slow, -1.2 ps fast, mean -0.5 ps
    hold round 1: 36 endpoints below zero at FF, 214 buffers to RVT, worst now 0.0 ps
    after the swaps
      slow setup 19.0 ps, hold 13.5 ps
      fast setup 255.1 ps, hold 0.0 ps

The SRAM clock pins could not get their buffers without new wires, so their
slew stands as routed.

Sign-off
--------

The whole sign-off run on this database (``pea_array-signoff-08.txt``) ends in
SIGNOFF FAIL. Func-mode timing passes (setup +8.4 ps at SS, hold +0.3 ps at
FF), and so do the clock-slew limit, power, grid and IR drop on VSS (7.1% in
run 07). The routing check found 24,389 minimum-area and corner-spacing
markers and noted that no wire had a patch::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had run ``extract_parasitics`` on the routed database itself.
The final DEF of this run has no patch, against 37,346 in the fill of the same
routed database without the ECO. ``route_eco.tcl`` now extracts in a session
of its own; a fill stage run with it from the same routed database keeps all
37,346 patches and makes the same swaps. That database has not been through
sign-off. Its ECO report reads setup -238.4 ps at SS, on ``rst_fabric_n``:
the stage read the routed database's SDC, written before the flow SDC gave
the reset ports input budgets, and then the new SDC, so the old bound and the
new budget both applied to that port.

====================================  ==========================================
Open item                             Figure
====================================  ==========================================
Hold in shift mode                    -111.8 ps at SS, ``rst_core_n`` to the first
                                      synchronizer stage
Signal slew                           35 pins over 320 ps at SS, worst 368 ps
Port registers against the mean       77.9 ps at SS against 50 ps (row 3 output FIFO)
Static IR drop at the bumps           VDD 2.56% against 2.5%
Routing, DRC, LVS                     from the lost patches (see above)
====================================  ==========================================

The own checks on this run: scan shift passes on all 19 chains, flat timing
passes in func mode (hold across tile boundaries +4.2 ps at FF) and fails in
shift mode on the reset ports (-64.3 ps at FF), and the boundary skew check
fails at 96.7 ps at SS.

Run 08f is run 08's routed database through the corrected ECO stage, with the
fill, final report and GDS after it. Its final DEF has 37,346 patches. Sign-off
run with ``--only routing,lvs`` on it::

    FAIL  lvs          7 of 8 items passed, 1120 s
            fail pending/*: nothing fails under the pending row pea_array:lvs: remove the row

so LVS passes there and its pending row is removed. The routing check had not
finished when the session closed, and the DRC deck was not run on it.
