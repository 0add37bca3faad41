Integration notes
=================

``pea_array`` is delivered as one hardened block that contains 16 placements of
the hardened tile ``pe_tile``. The chip places four copies of it. Ports,
registers and their behaviour are specified in :doc:`interface`, and this page
gives what is needed to place and connect the block. Unless a table names
another source, figures come from run 14, the release run: one ``make
signoff`` from an empty build at the release commit, whose two levels give
SIGNOFF PASS under ``--release``, and ``make views`` on the same build.
Release 1.0's views are those committed at its release commit. The
``views/pea_array`` of this checkout are those of run 20, a build of the
mended RTL and flow that has no sign-off verdict (README, Status), and the
figures of run 14 on this page are not those of that build.

Views
-----

``make views`` writes the hand-off views of both levels from the routed
databases of a finished build into ``build/handoff/pe_tile/`` and
``build/handoff/pea_array/``. It never runs the flow, and it stops with the name
of the missing file when a routed database, netlist, SPEF, GDS or sign-off
report is absent. ``VIEWS_BUILD`` and ``VIEWS_OUT`` point it at another build
and output folder.

==============  ===============================  ==============================================
View            File                             Source
==============  ===============================  ==============================================
GDS             ``LEVEL.gds``                    the flow's ``6_final.gds``
LEF abstract    ``LEVEL.lef``                    ``write_abstract_lef -bloat_occupied_layers``
                                                 on the routed database
Liberty         ``LEVEL_slow.lib``,              ``write_timing_model``, one corner a session,
                ``LEVEL_typical.lib``,           with the clock-to-output tables measured at
                ``LEVEL_fast.lib``               each load (late)
Liberty, hold   ``LEVEL_CORNER_min.lib``         the same session, early clock-to-output and
                                                 hold arcs, read with ``read_liberty -min``
Netlist         ``LEVEL.v``                      the flow's ``6_final.v``
SPEF            ``LEVEL.spef``                   the flow's ``6_final.spef``
SDC             ``LEVEL_func.sdc``,              the mode constraints of ``flow/LEVEL/``, with
                ``LEVEL_shift.sdc``              the port budgets of Port timing
Summary         ``summary.txt``                  clock insertion delay and workload power
==============  ===============================  ==============================================

The signal pins of the abstracts lie on the edges of the outline, and every
routing layer that the level uses is obstructed over the whole outline (M1 to
M5 in the tile, M1 to M9 in the top). The supply pins are the tile's M5 straps
and the top's M8 and M9 straps. The flow extracts one RC corner, since ASAP7
has one set of extraction rules, so one SPEF serves all three corners.

Each Liberty view is written in a session of its own, with no driving cell on
the inputs, from the ``func`` constraints with ``scan_en`` and ``test_mode``
left free, so the shift and reset-bypass arcs are present too. The top's views
are written on the tile's views of the same corner. ``write_timing_model`` sets
the SDC's derates aside, so the views carry no on-chip variation, and the chip
must apply its own. The summary lists the insertion delay from each clock port
to the registers, and copies the power at the workload activity from the
sign-off reports of both levels.

``make views`` then compares every port arc of the top's three views with flat
timing of the same port, with the tile's routed netlist and SPEF in each tile.
Both sides are timed under the conditions that the views are written in: ideal
clock ports, no driving cell, no derates or uncertainty, and 10 fF on the
outputs. Where a view gives more setup or hold slack than flat timing by over
1 ps, the view is optimistic and the target fails. The 1 ps covers the rounding
of the Liberty values and the interpolation of the clock-to-output tables at
10 fF. ``write_timing_model`` writes every clock-to-output arc at its latest
arrival, so a single view per corner is optimistic for hold by up to 61.0 ps
at SS, 42.5 ps at TT and 33.5 ps at FF on run pea_array-09 (205 of 402 hold
checks). Each corner therefore has a late view for setup and a ``_min`` view
for hold, both with the clock-to-output tables replaced by the arrivals
measured in the writing session at each load. The tile is written with the
range of clock and data edges that the trunk delivers at its pins, and the
top's session stops if a tile pin lies outside that range. On run 14's build
the comparison passes at all three corners:

==========  ==============  =============  ========================
Corner      Setup, worst    Hold, worst    Port checks over 1 ps
            view excess     view excess
==========  ==============  =============  ========================
slow        +0.1 ps         +0.2 ps        0 of 402 of each kind
typical     +0.1 ps         +0.2 ps        0 of 402 of each kind
fast        +0.0 ps         +0.1 ps        0 of 402 of each kind
==========  ==============  =============  ========================

The views are pessimistic by up to 22.3 ps for setup and 14.9 ps for hold, at
``scan_out`` at SS, because of the edge range. With the SDC's derates, flat
timing loses up to 182.2 ps of setup and 40.2 ps of hold at SS against the
views, which the chip's own on-chip variation must cover. A reader that takes one Liberty
file per corner, such as the top's own flow and its sign-off run, still times
hold at the tile outputs on the late arcs (about 7 ps optimistic), which the
top's flow covers with its hold margin at the tile boundary.

Outline and pins
----------------

The die is 479.196 x 399.330 um (191,357 um2, 1.2:1) with the core inset by
2.16 um on every side. The outline is fixed. No block was placed against
another array in any run, so abutment is unchecked and a channel should be
left between copies.

Pins lie on three edges. The south edge has none. Positions are measured from
the die's lower left corner and are written for every port by
``flow/pea_array/floorplan.py`` into the floorplan of each build (run
14: ``floorplan/floorplan.tcl``). Each row's stream pins lie beside
its row of tiles, the inputs level with the upper half of the row and the
outputs with the lower half, so the west and east pins of one row are not at
matched heights.

========  =====  ============================================  =========================================
Edge      Layer  Ports                                         Position
========  =====  ============================================  =========================================
North     M5     ``ahb_*`` (86 pins), ``clk_core``,            x 194.22 to 268.38 um, 0.72 um pitch,
                 ``clk_fabric``, ``rst_core_n``,               between SRAM 1 and SRAM 2, above the
                 ``rst_fabric_n``, ``array_stall``,            control block
                 ``scan_en``, ``test_mode``,
                 ``scan_in`` and ``scan_out`` bits 16 to 18
West      M4     ``row_in_data``, ``row_in_valid``,            row 0 y 267.23 to 297.28 um, row 1 192.44
                 ``row_in_ready`` of each row                  to 222.49, row 2 117.66 to 147.71, row 3
                                                               42.88 to 72.92; 0.936 um pitch
West      M4     ``scan_in`` bits 0 to 15                      bits 4r to 4r+3 beside row r, at the tile
                                                               chain pins (row 0 y 243.47 to 290.12)
East      M4     ``row_out_data``, ``row_out_valid``,          row 0 y 236.41 to 266.46 um, row 1 161.63
                 ``row_out_ready`` of each row                 to 191.68, row 2 86.84 to 116.89, row 3
                                                               12.06 to 42.11; 0.936 um pitch
East      M4     ``scan_out`` bits 0 to 15                     at the same heights as ``scan_in``
========  =====  ============================================  =========================================

The north pins run from west to east as ``scan_out[16]``, ``scan_in[16]``,
``test_mode``, ``scan_en``, ``ahb_hwdata``, ``ahb_haddr``, ``ahb_hsize``,
``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsel``,
``scan_out[18]``, ``scan_in[18]``, ``rst_fabric_n``, ``clk_fabric`` (x 237.42
um), ``clk_core`` (x 239.58 um), ``rst_core_n``, ``array_stall``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_in[17]`` and
``scan_out[17]``. Every signal pin is 0.024 um wide and 0.240 um deep.

Layers
------

==========  ==============================================================  =======================
Layer       Use inside the block                                            Chip routing over it
==========  ==============================================================  =======================
M1, M2      cell rails; signals from M2                                     blocked
M3, M4      signals; M4 carries the west and east pins and the SRAM         blocked
            supply pins
M5          signals, north pins, supply straps at 5.4 um pitch, the         blocked
            tile's own straps and supply pins
M6, M7      signals, supply straps at 5.4 um (M6) and 10.8 um (M7) pitch     blocked
M8, M9      supply mesh only: straps 1.6 um wide at 10 um pitch for each    supply connection only
            rail, VDD and VSS 5 um apart; M9 vertical, M8 horizontal
==========  ==============================================================  =======================

Run 14 routed 421,251 um of signal wire, none of it on M8 or M9.
Chip signals are not expected to cross the block. Between the M8 and M9
straps there are gaps of 3.4 um, but no routing over the block was checked.

Power pins and bumps
--------------------

The supply pins are the M9 straps of the mesh. The block is designed for flip-chip
bumps directly above it: 72 VDD and 72 VSS pads, 16 um wide, on a 50 um grid
for each rail, with the VSS grid offset by 25 um in both directions and the
pair centred on the die. The first VDD pad is centred at (27.12, 12.16) um and
the first VSS pad at (52.12, 37.16) um. The M9 and M8 straps of each rail run
5 um either side of that rail's pads, and the static IR-drop analysis takes the
four strap crossings under each pad as ideal sources (288 points for each
rail). A chip bump map with another pitch or offset does not match these
figures, and the drop must then be analysed again.

Static IR drop
--------------

The 3% limit on each rail is shared out as 0.5% inside the tile and 2.5% at the
top, since the drops add. The figures are static, with ideal supplies at the
sources above, against a 0.70 V supply. They rest on the typical-only SRAM
view and are estimates.

=========  ======  ===============  ======  =====================================
Level      Rail    Drop             Share   Source
=========  ======  ===============  ======  =====================================
pe_tile    VDD     0.24% (1.69 mV)  0.5%    run 14, tile sign-off
pe_tile    VSS     0.26% (1.81 mV)  0.5%    run 14, tile sign-off
pea_array  VDD     1.14% (7.97 mV)  2.5%    run 14, top sign-off
pea_array  VSS     1.69% (11.8 mV)  2.5%    run 14, top sign-off
=========  ======  ===============  ======  =====================================

Together the two levels use 1.38% on VDD and 1.95% on VSS. That leaves 1.62%
(11.3 mV) on VDD and 1.05% (7.4 mV) on VSS for the bumps, the package and the
chip's grid above the block. The worst point of the top is on a port-leaf
clock buffer on both rails (``port_leaf_16_1`` for VDD, ``port_leaf_b74_1``
for VSS), and that of the tile on a clock buffer of a lane's S3 tree.

Power
-----

The power of one array at the sustained workload is taken from run 14's top
sign-off: TT corner, ``func`` mode, the array testbench's
``workload`` test, with activity from a simulation without cell delays, so
glitch power is left out. The tile's figure is that of run 14's tile
sign-off on the tile's own workload test.

=========================================================  ==========
Part                                                       Power (mW)
=========================================================  ==========
16 tiles at 11.49 mW each, from the tile's own workload    183.89
run
the top's own cells (clock network 5.89 mW of it)          9.78
four context SRAMs at the 3 mW assumed at 1.0 GHz          12.00
four context SRAMs as the kit's typical Liberty view       11.35
gives them (2.84 mW each)
total reported by sign-off                                 217.02
=========================================================  ==========

The sign-off total counts each SRAM twice, once at the 3 mW of the assumption
and once as its Liberty view. With the 3 mW alone one array takes 205.7 mW, and
four arrays take 823 mW. The leakage of one array is 0.91 mW, of which the
16 tiles take 0.34 mW. The SRAM figures are estimates, because the kit's SRAM
model is a typical-only abstract.

Clocks
------

``clk_core`` and ``clk_fabric`` are asynchronous to each other. Every crossing
between them is inside the block, through two-flop synchronizers or data held
stable by a handshake, and is bounded by a 1.0 ns ``set_max_delay
-ignore_clock_latency`` (0.5 ns for the command acknowledge, which must reach
the fabric ahead of the core reset status) with hold not checked. The two
clocks may have any phase, with 2 x T(``clk_core``) + 1.0 ns < 2 x
T(``clk_fabric``).

Insertion delay is the mean clock arrival at the port registers (the registers
next to the pins), measured from the clock pin by sign-off on run 14. The chip's clock tree should deliver its own interface
registers at the same time, because the port budgets below count from that
arrival.

==============  ========  ===========  ===========  =====================  ======================
Clock           Period    Setup        Hold         Insertion delay        Port registers from
                          uncertainty  uncertainty  SS / TT / FF (ps)      the mean, SS / TT / FF
==============  ========  ===========  ===========  =====================  ======================
``clk_core``    1.000 ns  30 ps        8 ps         532.3 / 413.5 / 348.6  26.6 / 30.3 / 30.5 ps
``clk_fabric``  2.500 ns  75 ps        8 ps         147.8 / 114.7 / 96.4   15.1 / 14.2 / 13.8 ps
==============  ========  ===========  ===========  =====================  ======================

The worst clock-pin slew in the block is 55.4 ps at TT, at the first stage of
the core reset synchronizer. Inside each tile the core clock adds its own
insertion delay of 201.6 ps at SS, 146.5 ps at TT and 114.9 ps at FF (run 14,
tile sign-off). The top's trunk drives the tile clock pins early by that
amount. With ideal ports and no derates, ``make views`` gives the 16 tile pins
at 297.7 to 314.6 ps at SS, 238.3 to 251.8 ps at TT and 207.5 to 219.1 ps at
FF from ``clk_core`` (``summary.txt``). In the ``shift`` mode both clocks run at
10.000 ns.

Port budgets
------------

Every input is driven in the analysis by ``BUFx4_ASAP7_75t_R`` and every output
loads 10 fF. Every top output is driven by a register next to its pin, and
every input reaches a register next to its pin through at most a small decode
(see :doc:`interface`, section Top ports).

=======================================  ==============  ===========  ============
Ports                                    Clock           Input (max)  Output (max)
=======================================  ==============  ===========  ============
``row_in_*``, ``row_out_ready``,         ``clk_core``    450 ps       400 ps
``row_in_ready``, ``row_out_*``
``array_stall``                          ``clk_core``    450 ps
``ahb_*``                                ``clk_fabric``  1.0 ns       1.0 ns
``scan_in``, ``scan_out`` bits 0 to 17   ``clk_core``    450 ps       400 ps
``scan_in``, ``scan_out`` bit 18         ``clk_fabric``  450 ps       400 ps
every port in ``shift``                  both            4.0 ns       4.0 ns
=======================================  ==============  ===========  ============

Minimum delays are 0 on every port. Scan ports in ``func`` carry the row
budgets only so that no port is left unconstrained. ``rst_core_n`` and
``rst_fabric_n`` are asynchronous in ``func``, each bounded at 1.0 ns to the
first stage of its synchronizer and not checked for hold.

In run 14 the ports keep little in hand. The worst setup path of the block
starts at a port, with +36.9 ps at SS from ``row_out_ready[2]`` to a row 2
output register. The worst hold paths from inputs at FF are +1.4 ps on
``row_in_data[89]``, +4.7 ps on ``row_in_valid[2]``, +5.5 ps on
``ahb_hwrite``, +5.8 ps on ``ahb_haddr[9]`` and +8.3 ps on
``row_out_ready[3]``. ``array_stall`` reaches its register with +155.2 ps at
SS and +85.8 ps at FF. Every output keeps at least +315.7 ps of setup at SS
and +43.9 ps of hold at FF. The port registers lie within 30.5 ps of the mean
clock arrival at every corner, against a limit of 50 ps. These figures are
sign-off's, read from the timing tables of its ``func`` runs at SS and FF.

Reset sequence
--------------

Each clock domain has its own active-low reset port, synchronized inside the
block and then used as a synchronous reset. The two resets can be asserted and
released in any order, and either can be asserted alone.

#. Assert ``rst_core_n`` and ``rst_fabric_n`` low with both clocks running.
   Each must stay low for at least 8 ``clk_core`` cycles and at least 4
   ``clk_fabric`` cycles (10 ns at the nominal clocks).
#. The ports reach their reset values at the fourth edge of their own clock,
   counting the edge that first samples the reset low as the first, or at the
   second edge with ``test_mode`` at 1.
#. After release, ``row_in_ready`` and ``ahb_hreadyout`` rise only once the
   logic behind them has left reset. ``ahb_hreadyout`` rises at the sixth
   fabric edge, counting the edge that first samples ``rst_fabric_n`` high as
   the first (the fourth in ``test_mode``). A transfer may be offered from the first cycle after release.

The full rules, including a core reset during a command, are in
:doc:`specification`, section Resets, and :doc:`interface`, section Reset
timing.

Register map
------------

The AHB-Lite slave decodes a 12-bit byte address, so the chip's decoder gives
each array a 4 KB region with its own ``ahb_hsel``. Registers, commands and the
outcome of colliding requests are specified in :doc:`interface`, sections
AHB-Lite register map, Commands, and Collisions and ordering. The ``ID``
register tells the four arrays apart only by position on the bus, since its
contents are the same in every copy.

Scan
----

Every flip-flop is scanned. The block has 19 chains with 43,916 flops. In
``shift`` mode ``scan_en`` and ``test_mode`` are both 1, and both clocks run at
10.000 ns (100 MHz). ``test_mode`` also bypasses the reset synchronizers, so
that the resets are controlled from the ports. In ``func`` both are 0.

===============  =====================================  ==========  ==============
``scan_in`` bit  Chain                                  Flops       Clock
===============  =====================================  ==========  ==============
4r + k           chain k of tiles (r, 0) to (r, 3),     2,404 each  ``clk_core``
(0 to 15)        601 flops in each tile
16               top's core registers, first chain      2,391       ``clk_core``
17               top's core registers, second chain     2,391       ``clk_core``
18               top's fabric registers                 670         ``clk_fabric``
===============  =====================================  ==========  ==============

``scan_out`` has the same bit numbering. Every chain shifted out after exactly
its length in the scan shift simulation of run 14 (``make scan-sim`` on the
final netlist of each level). No chain ends on a synchronizer's first stage. Only the ``func``
and ``shift`` modes are constrained, so a capture mode at speed has no timing.

pea_array_compact
-----------------

``pea_array_compact`` is a derivative of the block in which each context SRAM
is built from two ``fakeram_256x64`` halves in place of one
``fakeram_256x128``. The halves are 42 um tall, so the north strip is 42 um
lower and the die is 20.0% smaller. The function, the ports and their
budgets, the clocks and modes, the reset sequence, the register map, the scan
chains and both latencies are those of ``pea_array``, and the 16 tiles are the
released ``pe_tile`` with its views. The derivative is meant for a chip that
needs the smaller outline. It becomes release 1.1 once one ``make
signoff-compact`` from an empty build signs off both levels under
``--release``. That run has not been made, so the derivative has no verdict,
and release 1.0 is the only signed-off form of the block.

The geometry below is written by the floorplan generator
(``flow/pea_array/floorplan.py --pairs``) into ``floorplan/summary.txt`` and
``floorplan/floorplan.tcl`` of the derivative's build, and none of it is a
routed result. Figures that the sections above take from run 14 (view
comparison, insertion delay, port margins, IR drop and power) belong to
release 1.0 alone.

Outline and tile grid
~~~~~~~~~~~~~~~~~~~~~

==========================  ========================  ========================
Item                        ``pea_array``             ``pea_array_compact``
==========================  ========================  ========================
Die                         479.196 x 399.330 um      428.652 x 357.210 um
Die area                    191,357 um2               153,118.8 um2
North strip                 99.984 um                 57.984 um
West and east margins       95.022 um                 69.750 um
Tile (r, c), lower left x   94.992 + 74.784c um       69.744 + 74.784c um
Tile (r, c), lower left y   10.032 + 74.784(3 - r)    the same
==========================  ========================  ========================

The outline keeps the 1.2:1 ratio and the core inset of 2.16 um on every
side. The channels (9.984 um) and the tile pitch (74.784 um) are unchanged, so
the grid only moves 25.248 um west with the narrower margins, and every tile
row keeps its height. The sign-off goal on the die is at most 155,000 um2. The
area of the top's own standard cells was 3,359.8 um2 at placement in run
pea_array_compact-01 (19,234 cells), against 3,207.0 um2 for release 1.0 at the
same stage; the routed figure comes with the release run.

SRAM halves
~~~~~~~~~~~

Each column's 256x128 context store is held in two ``fakeram_256x64`` macros
(16.72 x 42.0 um) inside the ``ctx_sram`` wrapper. The low half
(``u_store.g_column[c].u_sram.u_low``) holds word bits 63:0, the contexts of
tile rows 0 and 1, and the high half (``u_high``) bits 127:64 for rows 2 and 3.
The halves of one column stand side by side with their pin edges facing a
14.16 um strip that holds the column's SRAM output registers. The low half is
mirrored (``MY``) and the high half is placed as drawn (``R0``). Every half
lies from y 312.192 to 354.192 um.

======  ==============  ===============  ==========================
Column  Low half x      High half x      Place of the pair
======  ==============  ===============  ==========================
0       78.336          109.216          centred over the column
1       144.528         175.408          at the column's west edge
2       236.496         267.376          at the column's east edge
3       302.688         333.568          centred over the column
======  ==============  ===============  ==========================

The control block is split by clock domain. Its fabric side, with the AHB-Lite
slave and every register on ``clk_fabric`` but the staging buffer, is placed
at the north end of the west margin, in the box (2.160, 299.184) to (69.744,
355.050) um. The 512 staging registers sit with the SRAM output registers in
the strips between the halves, 128 in each column's strip. The core
side is placed in the pocket between the pairs of columns 1 and 2, in the box
(192.128, 311.112) to (236.496, 355.050) um. The boxes are placement targets,
not fences.

Pins
~~~~

The west and east pins are on M4 at the heights given under Outline and pins,
because the tile rows keep their heights. The east pins stand on the east edge
at x 428.652 um. The north pins are on M5 in two groups, each with its clock in
the middle and two empty slots on either side of it.

======  =======  ===================  ===============================================
Group   Pitch    x (um)               Ports, west to east
======  =======  ===================  ===============================================
Fabric  0.72 um  5.772 to 72.732      ``ahb_hwdata``, ``ahb_haddr``, ``ahb_hsize``,
                                      ``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite``,
                                      ``ahb_hsel``, ``scan_in[18]``,
                                      ``rst_fabric_n``, ``clk_fabric`` (x 46.092 um),
                                      ``scan_out[18]``, ``ahb_hreadyout``,
                                      ``ahb_hresp``, ``ahb_hrdata`` (90 pins)
Core    0.96 um  208.572 to 220.092   ``scan_out[16]``, ``scan_in[16]``,
                                      ``test_mode``, ``scan_en``, ``clk_core``
                                      (x 214.332 um), ``rst_core_n``,
                                      ``array_stall``, ``scan_in[17]``,
                                      ``scan_out[17]`` (9 pins)
======  =======  ===================  ===============================================

The fabric group stands over the fabric box and its five easternmost pins
(``ahb_hrdata[31:27]``) lie just east of the west margin. The core group
stands at the middle of the die. The bit order of each bus and the position of
every pin are in the specification, section Derivative pea_array_compact, and
in the floorplan of the build. Every signal pin is 0.024 um wide and 0.240 um
deep, as in release 1.0. The layers and their use are those of the table under
Layers. Global routing gave 346,888 um in run pea_array_compact-02 (557,904
um in the first branch of run pea_array_compact-01), against 467,660 um in
release 1.0.

Bumps and power grid
~~~~~~~~~~~~~~~~~~~~

The mesh is built by the scripts of release 1.0 for the new outline: M9 and M8
straps 1.6 um wide at a 10 um pitch for each rail, running 5 um either side of
that rail's pads. The bump plan is 56 VDD and 56 VSS pads, 16 um wide, on a
50 um grid for each rail in 8 columns and 7 rows, with the VSS grid offset by
25 um in both directions and the pair centred on the die. The first VDD pad is
centred at (26.80, 16.08) um and the first VSS pad at (51.80, 41.08) um. The
IR-drop analysis takes the four strap crossings under each pad as ideal
sources (224 points for each rail, written by ``make top-power-sources
TOP_DESIGN=pea_array_compact`` into the derivative's sign-off configuration).
The bump map of release 1.0 does not fit the derivative.

The top keeps its 2.5% share of the static drop, and the tile its 0.5%. In
run pea_array_compact-02 sign-off's static analysis gave 1.22% (8.53 mV, at
``clkbuf_regs_0_clk_core``) on VDD and 1.01% (7.1 mV, in ``u_tile_r3_c2``) on
VSS. It is an upper estimate for the reason given under Power, on the
typical-only SRAM view.

Transition limit
~~~~~~~~~~~~~~~~

Both SDCs of the derivative set ``set_max_transition 250 [current_design]``,
where release 1.0 has only the 320 ps of the cell libraries. Repair and the
electrical check of sign-off therefore hold every net to 250 ps, the clock tree
and the tile input pins included. The hand-off SDCs carry the limit. The
Liberty views carry none (release 1.0's have none, and the derivative's are
written by the same script), so a chip that reads only the views will not see
it. The inputs were analysed with ``BUFx4_ASAP7_75t_R`` as driver, as in
release 1.0.

Timing
~~~~~~

The port budgets, uncertainties and exceptions of release 1.0 apply
unchanged, with one bound added inside the block. The ``func`` SDC holds the
path from ``u_command.acknowledge`` to ``clk_fabric`` to 500 ps, so that the
fabric sees an executed command's acknowledge ahead of the status of a core
reset that follows it. The chip needs no new relation between the clocks. The
setup and hold slack, the insertion delay, the spread of the port registers
and the clock-pin slew are sign-off figures of the release run, which has not
been made. :doc:`closure` gives the state of the derivative's timing after
global routing.

Power
~~~~~

Each ``fakeram_256x64`` half is counted at 3 mW at 1.0 GHz, the figure of a
whole context SRAM, because the kit's view gives the 256x64 the same energy
per clock edge and the same leakage as the 256x128 (2.82 mW at 1.0 GHz). The
eight halves therefore count 24 mW against the 12 mW of release 1.0's four
SRAMs, and the derivative's power and IR-drop figures are upper estimates. The
16 tiles take 183.89 mW at the workload, 11.49 mW each from run 14's tile
sign-off, since the tile is unchanged. Sign-off of run pea_array_compact-02
gives 239.99 mW for one array (not a release figure). As in release 1.0, the sign-off total
counts each half twice, once at 3 mW and once at its Liberty figure.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make views TOP_DESIGN=pea_array_compact`` writes the views of a finished
``make signoff-compact`` build into ``build/handoff/pea_array_compact/``, and
the tile's into ``build/handoff/pe_tile/`` as for release 1.0. The files are
those of the Views table with ``LEVEL`` replaced by ``pea_array_compact``:

=============  =====================================================
View           File
=============  =====================================================
GDS            ``pea_array_compact.gds``
LEF abstract   ``pea_array_compact.lef``
Liberty        ``pea_array_compact_slow.lib``,
               ``pea_array_compact_typical.lib``,
               ``pea_array_compact_fast.lib``
Liberty, hold  ``pea_array_compact_slow_min.lib``,
               ``pea_array_compact_typical_min.lib``,
               ``pea_array_compact_fast_min.lib``
Netlist        ``pea_array_compact.v``
SPEF           ``pea_array_compact.spef``
SDC            ``pea_array_compact_func.sdc``,
               ``pea_array_compact_shift.sdc``
Summary        ``summary.txt``, with the view comparison in ``compare/``
=============  =====================================================

The LEF and Liberty views name the command that wrote them (``make views
TOP_DESIGN=pea_array_compact``). The cell in the GDS, the abstract, the
Liberty views and the netlist is ``pea_array``, the top module of both
releases. A chip therefore uses one of the two, since
a library or netlist that holds both has two definitions of one cell. The
LEF and Liberty views are to be committed under ``views/pea_array_compact/``,
where the derivative's sign-off configuration compares them with the ones
that its build writes.

Not closed
----------

Run 14 closes every target of both levels. These items remain as caveats:

* Hold at FF at the top keeps +1.39 ps in sign-off, on input-port paths into
  row 2's input registers. The ECO stage's hold rounds stop once every path
  keeps 1 ps.
* Boundary skew passes with 22.5 ps at SS and 29.3 ps at FF, close to its
  30 ps at FF.
* The 128 ``ctx_data`` nets of tile row 3 reach their pins through an
  inverter and two or three buffers each, the last of them beside row 1. Their
  transition at the tile pins reaches 263.5 ps at SS, with three pins over the
  tile's own 250 ps (``make top-tile-offsets`` on run 14's build). Neither
  sign-off's slew check nor the tile's Liberty view covers the tile pins,
  since the view gives those pins no transition limit and constant setup and
  hold constraints. Timed flat, the worst such path keeps +226.1 ps of setup
  at SS.
* The power figure counts the SRAMs twice, as described under Power.
* IR drop, power and every path through a context SRAM rest on the kit's
  typical-only SRAM model and are estimates.
* No block was placed against another array, so abutment is unchecked.
