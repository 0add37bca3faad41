pea_array_compact-03: port leaves from deeper in the register tree
=================================================================

Run pea_array_compact-02 failed sign-off on clocks and the top's own checks on
boundary skew and flat hold at FF (:doc:`pea_array_compact-02`, design review
row P6). This run changes the derivative's tree stage only, on run 02's
placement, and routes again.

Cause, read on run 02
---------------------

The tree builder placed the register tree's root in the centre channel
(``clkbuf_0_clk_core_regs`` at x 215.6, y 186.0 um) and fed the west margin's
row FIFOs from a branch buffer at the channel's north end
(``clkbuf_1_0_1_clk_core_regs`` at x 210.5, y 260.8 um). The port-leaf step
(``flow/pea_array/port_leaves.tcl``) may feed a late leaf from at most five
buffers above it, and for the south-west corner those five ended at that
branch buffer. Row 3's input FIFO leaves were fed from it through chains of
five buffers, 300 to 380 um along an L that ran west over row 0's tiles and
then down the west margin, and stayed 78.6 to 80.7 ps after the register mean
at the tree stage (``clknet_leaf_45``, ``_0``, ``_2``, ``_1``; ``clknet_leaf_3``
+41.6 ps). The boundary leaves then ended with the worst boundary register
40.6 ps (SS) and 42.0 ps (FF) from its tiles. Routed, before the clock trim,
``g_row[3].u_in.word_valid`` arrived 54.5 ps (SS) and 54.3 ps (FF) after the
row 3 column 0 flops that it feeds (``5_2_trim_routed.log``); the trim's
threshold-voltage swaps took SS to 25.7 ps but FF only to 41.3 ps, since they
change cell delay, which is a larger share at SS.

One ``clk_fabric`` leaf of run 02, ``clknet_leaf_31_clk_fabric``, was a
leftover cluster of the tree builder: two control registers of the fabric
region (x 59 and 62 um) and two staging registers of column 2's strip (x 254
and 255 um) on one BUFx24 at x 162.5 um. Its pins reached 67.1 ps of
transition at TT.

Changes
-------

Only derivative files change (commit ``e3b5aee``); release 1.0's scripts and
configuration are as they were. ``flow/pea_array_compact/post_cts.tcl`` is the
tree stage's hook, ``flow/pea_array/post_cts.tcl`` with two differences:

- ``leaf_outliers.tcl`` first moves each register or clock gate that sits more
  than 60 um (Manhattan) from its leaf buffer to the nearest other leaf buffer
  of the same tree within 60 um.
- ``port_leaves.tcl`` (the derivative's copy) may feed a late port leaf from up
  to eight buffers above it, lays the chain of new buffers along the shortest
  path around the tiles and SRAMs, 2 um clear of their edges, on a 2.5 um grid
  with bends counted as four steps, and, where a source leaves the leaf early,
  tries the same chain with one to four more buffers. Its procedures then also
  serve the shared ``boundary_leaves.tcl``.

Tree stage
----------

The tree stage ran in the checkout's build at the content of ``e3b5aee``
(run 03a, ``make top-cts TOP_DESIGN=pea_array_compact``, 27 min 14 s at 12
threads, stage checksum of ``4_1_cts`` 98cc56d4a928bd4c8825) and its results
were copied into the clean clone's build, which holds run 02's placement
(same ``3_place.odb``, md5 22956409536a83de593c83fcb11768f5, in both). A first
start with the deeper sources and the routed chains but without the extra
buffers left row 2's input FIFO leaves at +34.0 to +36.3 ps: one level of the
tree moved them from there to -41.3 to -49.7 ps, so the extra buffers were
added and the stage started again; the first start was stopped after its
port-leaf step.

The four leftover sinks of ``clknet_leaf_31_clk_fabric`` moved to leaves 6.0
to 6.9 um away (``clknet_leaf_30``, ``_32`` and ``_33``).

.. list-table::
   :header-rows: 1

   * - Figure (tree stage's estimate)
     - pea_array_compact-02
     - pea_array_compact-03
   * - row 3 input FIFO leaves after the port-leaf step (ps from the register mean)
     - +41.6, +78.6 to +80.7
     - -8.8, +4.6 to +6.7
   * - worst port register from the mean, SS / FF (ps)
     - 88.2 / 64.6
     - 29.9 / 18.4
   * - worst boundary register from its tiles after the boundary leaves, SS / FF (ps)
     - 40.6 / 42.0
     - 24.9 / 24.7
   * - boundary registers over 15 ps, SS / FF
     - 363 / 399
     - 367 / 401
   * - hold buffers of the tree stage
     - 4,364
     - 4,005
   * - setup at SS / hold at FF after the stage's repair (ps)
     - +18.6 / -0.8
     - +18.8 / -3.6

Row 3's input FIFO leaves now hang on ``clkbuf_1_0_0_clk_core_regs`` (x
210.5, y 214.9 um), one level above run 02's branch buffer, through four or
five buffers down the centre channel, west along the channel above row 3 (y
77.5 um) and into the margin; row 2's input FIFO leaves hang on the same
buffer through six buffers along the channel above row 2 (y 152.3 um), as
read from the clone's ``4_1_cts.odb``.

Global route
------------

In the clone (``make top-global-route``): two extra rounds to no overflow,
346,402 um of wire (run 02: 2 and 346,888 um); setup at SS -6.5 ps on 9
endpoints before repair and +0.6 ps after it, with 170 hold buffers (run 02:
-17.8 ps, +3.7 ps and 225).

Detailed route and ECO stage
----------------------------

Detailed routing took 52 min 44 s at 12 threads and ended with no violation
(7,908, 1,114, 733, 17, 1 and 0 after its iterations). The ECO stage
(``5_2_eco.txt``) read the extracted routed database:

.. code-block:: text

   routed
     slow setup 38.1 ps, hold 12.6 ps (port budgets of the slow corner)
     fast setup 246.1 ps, hold -6.3 ps (port budgets of the fast corner)
     flat boundary skew (routed) at SS: worst 31.3 ps, 37 of 4248 pairs over 30 ps
     flat boundary skew (routed) at FF: worst 27.3 ps, 0 of 4248 pairs over 30 ps
     step 2: 17 clock gates and leaves outside the aim, 42 cells swapped
     step 3: 1 leaves outside the aim, 2 shared buffers swapped
     flat boundary skew (step2) at SS: worst 16.4 ps, 0 of 4248 pairs over 30 ps
     flat boundary skew (step2) at FF: worst 19.3 ps, 0 of 4248 pairs over 30 ps
   hold round 1 (swaps): 42 endpoints within 1 ps of hold at FF, 187 buffers to RVT, worst now 1.0 ps
   after the slew round
     slow setup 40.4 ps, hold 13.6 ps (port budgets of the slow corner)
     fast setup 246.9 ps, hold 1.0 ps (port budgets of the fast corner)

Routed and before the trim, the worst boundary pair was 31.3 ps at SS and
27.3 ps at FF, against 54.5 and 54.3 ps in run 02; after the trim it is 16.4
and 19.3 ps (run 02: 25.8 and 41.3 ps; release 1.0: 22.5 and 29.3 ps). Setup
at SS ends at +40.4 ps (run 02: +48.1 ps) and hold at FF at +1.0 ps (run 02:
+1.9 ps), both with the tile's Liberty views.

The views (``make views-top TOP_DESIGN=pea_array_compact``) were written in
the clone and committed at ``32ef6e1``: the LEF and the tile's views are
byte-identical to those before, the nine Liberty files of the derivative
changed.

Own checks and sign-off
-----------------------

At ``32ef6e1`` the top's own checks (``make top-own-checks
TOP_DESIGN=pea_array_compact``) and the sign-off run with ``--record`` ran on
the clone's build, side by side.

.. code-block:: text

   PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
   PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
   standard cells 23605 (taps and fill left out): LVT 22923, SLVT 393, RVT 289; 24 macros
   PASS cell mix
   FIGURE flat_setup_ns_func_SS 0.040381
   FIGURE flat_setup_ns_shift_SS 0.318819
   FIGURE flat_hold_ns_func_FF -0.000025
   FIGURE flat_hold_ns_shift_FF -0.000025
   FAIL hold slack in func at FF is -0.025 ps (1 endpoints)
   FAIL hold slack in shift at FF is -0.025 ps (1 endpoints)
   FAIL flat timing: 4 problems
   FIGURE boundary_skew_ps_SS 16.4
   FIGURE boundary_skew_ps_FF 19.3
   PASS boundary skew
   pass  column 0: strip between the halves 40.5% used (202.8 of 501.2 um2 of rows, at most 60%)
   floorplan targets of pea_array_compact hold

The flat hold miss is ``g_column3.u_tile_r2_c3/res_out_data[6]`` into
``g_row[2].u_out.g_entry[9].entry[6]``: the tile flop's clock at 281.1 ps, the
capture register's at 335.7 ps behind its clock gate, one BUFx2 (LVT) hold
buffer on the data. The same check at ``e3b5aee`` printed ``-0.0000`` and
passed; it now fails on the count of failing endpoints (``tests/own_checks.rst``).
The flat sessions of a hold round for the ECO stage, run once on this
database outside the flow, found 23 endpoints within 3 ps of hold at FF, all
from row 2 column 3 into row 2's output FIFO; that round has not been run in
a build.

Sign-off (excerpt, ``runs/pea_array_compact-signoff-03.txt``):

.. code-block:: text

   FAIL  clocks       14 of 17 items passed, 2171 s
           fail pending/port_skew/*: nothing fails under the pending row pea_array_compact:clocks:port_skew/*: remove the row
           fail slew/func/TT: 63.446 ps (at most 60), u_ahb.staging[127]$_SDFFE_PN0P_/CLK; 1 of 5452 pins over
           fail slew/shift/TT: 63.446 ps (at most 60), u_ahb.staging[127]$_SDFFE_PN0P_/CLK; 1 of 5452 pins over
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL pea_array_compact (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, record

The port registers now pass; their pending row was removed after this run.
The ``--record`` run wrote the derivative's 19 figures into
``runs/signoff.csv``: setup +40.4 ps, hold +1.0 ps, power 239.93 mW (an upper
estimate), routed wire 301,860 um, own cell area 3,884.01 um2.

What comes next
~~~~~~~~~~~~~~~

The flat-judged hold round for the ECO stage (design review P7) and a look at
the leaf of ``u_ahb.staging[127]``; then the ECO stage, views and sign-off
again, and the release run ``make signoff-compact``.

.. image:: pictures/pea_array_compact-routed.png
   :width: 320

The routed derivative of this run (``make top-routed-picture``, M2 to M7).
