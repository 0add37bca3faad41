Interface
=========

This page gives what is seen at the ports and registers of both levels. The
function behind them is in :doc:`specification`.

Top ports (``pea_array``)
-------------------------

=====================  =====  ======  ===========  =============  ==========================================
Port                   Dir    Width   Clock        Budget         Function
=====================  =====  ======  ===========  =============  ==========================================
``clk_core``           in     1                                   core clock, 1.000 ns
``rst_core_n``         in     1       async                       core reset, active low
``clk_fabric``         in     1                                   fabric clock, 2.500 ns
``rst_fabric_n``       in     1       async                       fabric reset, active low
``ahb_hsel``           in     1       clk_fabric   1.0 ns in      slave select
``ahb_haddr``          in     12      clk_fabric   1.0 ns in      byte address
``ahb_htrans``         in     2       clk_fabric   1.0 ns in      transfer type
``ahb_hwrite``         in     1       clk_fabric   1.0 ns in      write
``ahb_hsize``          in     3       clk_fabric   1.0 ns in      size; only 32-bit (2) is allowed
``ahb_hwdata``         in     32      clk_fabric   1.0 ns in      write data
``ahb_hready``         in     1       clk_fabric   1.0 ns in      bus ready
``ahb_hrdata``         out    32      clk_fabric   1.0 ns out     read data
``ahb_hreadyout``      out    1       clk_fabric   1.0 ns out     slave ready
``ahb_hresp``          out    1       clk_fabric   1.0 ns out     0 OKAY, 1 ERROR
``row_in_data``        in     128     clk_core     450 ps in      row r in bits 32r+31:32r
``row_in_valid``       in     4       clk_core     450 ps in      one for each row
``row_in_ready``       out    4       clk_core     400 ps out     one for each row
``row_out_data``       out    128     clk_core     400 ps out     row r in bits 32r+31:32r
``row_out_valid``      out    4       clk_core     400 ps out     one for each row
``row_out_ready``      in     4       clk_core     450 ps in      one for each row
``array_stall``        in     1       clk_core     450 ps in      holds the whole array
``scan_en``            in     1       static                      scan shift enable
``test_mode``          in     1       static                      test mode: reset synchronizers bypassed
``scan_in``            in     19      clk_core,    4.0 ns in      see scan chains below
                                      clk_fabric   shift
``scan_out``           out    19      clk_core,    4.0 ns out     see scan chains below
                                      clk_fabric   shift
=====================  =====  ======  ===========  =============  ==========================================

Port budgets count from the mean clock arrival at the registers. Every top
output is driven by a register next to its pin. Every input reaches a register
next to its pin, through at most the small decode that a zero-wait handshake
needs (``row_out_ready`` gates the load of the output registers,
``row_in_valid`` enters the input FIFO's ready register, and the AHB address
phase is decoded into the bus-state registers). ``ahb_hresp`` is 0 (OKAY)
while the fabric is in reset. ``ahb_hrdata`` and ``row_out_data`` have no reset
value. In the ``func`` mode ``scan_en`` and
``test_mode`` are 0. In the ``shift`` mode both are 1 and both clocks run at
10.000 ns.

Scan chains at the top: ``scan_in[4r+k]`` enters chain k of tile (r, 0), which
continues through the tiles of row r and leaves on ``scan_out[4r+k]`` (bits
15:0). Bits 17:16 are the top's core chains and bit 18 the fabric chain. Scan
outputs are tied low in the RTL and driven once the chains are stitched.

Row streams
~~~~~~~~~~~

Each row stream is a 32-bit valid/ready stream. A word transfers at a rising
edge of ``clk_core`` at which valid and ready are both high. ``row_in_ready`` is
high when the row's input FIFO has a free entry and the core is out of reset.
A word offered while ``row_in_ready`` is low is not taken and must be held.
``row_out_valid`` stays high with the same data until ``row_out_ready`` is
seen high. ``row_out_valid`` is low while the core is in reset.

Words are accepted on ``row_in`` whether or not a run is in progress, up to the
FIFO depth of 8. They are consumed only by the steps of a run. A word accepted
after the last step of a run stays in the FIFO for the next run.

``array_stall`` holds the whole array, which then accepts input words only
until the input FIFOs are full and sends output words only while its output
FIFOs have them.

Tile ports (``pe_tile``)
------------------------

=====================  =====  ======  ==============  ==========================================
Port                   Dir    Width   Edge            Function
=====================  =====  ======  ==============  ==========================================
``clk_core``           in     1       north, middle   core clock
``rst_core_n``         in     1       north           synchronous reset, active low, registered in the tile
``ctx_data``           in     32      north           context for the word entering S0
``ctx_valid``          in     1       north           0 loads the idle context
``stall``              in     1       north           registered in the tile; holds every stage one edge later
``op_in_data``         in     32      west            operand word
``op_in_valid``        in     1       west            operand valid
``res_in_data``        in     32      west            result word
``res_in_valid``       in     1       west            result valid
``op_out_data``        out    32      east            operand word, nine cycles later
``op_out_valid``       out    1       east
``res_out_data``       out    32      east            result word, nine cycles later
``res_out_valid``      out    1       east
``scan_en``            in     1       north           scan shift enable, clock gate test enable
``test_mode``          in     1       north           test mode
``scan_in``            in     4       west            chain inputs
``scan_out``           out    4       east            chain outputs, matched to ``scan_in``
=====================  =====  ======  ==============  ==========================================

Every tile port is registered on the tile side. West and east pins of a stream
or chain sit at the same position along the edge, so that the pins of
neighbouring tiles face each other across the channel. All tile ports are
timed on ``clk_core``, and their budgets count from the mean clock arrival at
the tile's registers:

============================================  ===========  ===========
Ports                                         Max          Min
============================================  ===========  ===========
``op_in_*``, ``res_in_*``                     400 ps in    -30 ps in
``scan_in``                                   600 ps in    -30 ps in
``ctx_*``, ``stall``                          600 ps in    -30 ps in
``rst_core_n``                                650 ps in    -30 ps in
``op_out_*``, ``res_out_*``, ``scan_out``     650 ps out   0 ps out
============================================  ===========  ===========

In the ``shift`` mode every input has 4.0 ns and -30 ps, and every output
4.0 ns and 0 ps.

Tile budgets
~~~~~~~~~~~~

A path across the tile boundary has one period less the setup uncertainty,
1,000 - 30 = 970 ps, from the mean clock arrival at its launching registers to
the mean at its capturing registers. The setup uncertainty is 30 ps in both
levels. A maximum input delay X leaves the tile 970 - X ps from the pin to its
registers, and a maximum output delay Y leaves it 970 - Y ps from its registers
to the pin. Each crossing also carries 30 ps for the clocks of the two sides.
This is the window in which the tile's clock (pins plus insertion) must stand
against the top's register mean, and the limit on the skew between registers
across a tile boundary.

The measured column gives the latest arrival at SS. The tile's own paths are
from the tile's sign-off in run pea_array-09 (its netlist is that of run
pe_tile-06) and are the budget less the port's setup slack. The paths outside
the tile are from the routed top of run pea_array-09, timed with its extracted
parasitics and the tile's Liberty view. They are the arrival at the tile pin
less the top's register mean (541.9 ps at SS). For a top register, the figure
is its setup slack moved to the same reference, so it includes the wire, the
register's setup time and the register's clock against the mean.

Tile to tile, streams (``op_out_*`` to ``op_in_*``, ``res_out_*`` to ``res_in_*``):

==========================================  ========  ==============================
Part                                        Budget    Run pea_array-09, SS
==========================================  ========  ==============================
launching tile, register to pin (970 - Y)   320 ps    134.0 ps (``res_out_data``)
channel, pin to pin                         50 ps     0.7 ps
clocks of neighbouring tiles                30 ps     1.7 ps
capturing tile, pin to register (970 - X)   570 ps    258.6 ps (``op_in_data``)
total                                       970 ps
==========================================  ========  ==============================

Tile to tile, chains (``scan_out`` to ``scan_in``):

==========================================  ========  ==============================
Part                                        Budget    Run pea_array-09, SS
==========================================  ========  ==============================
launching tile, register to pin             320 ps    109.6 ps
channel, pin to pin                         250 ps    0.7 ps
clocks of neighbouring tiles                30 ps     1.7 ps
capturing tile, pin to register             370 ps    233.8 ps
total                                       970 ps
==========================================  ========  ==============================

Top register to tile. The top's part is X - 30 ps, and the tile's 970 - X ps:

==============================================  ========  ========  ========  ========
Path                                            Top       Run 09    Tile      Run 09
==============================================  ========  ========  ========  ========
row input buffer to column 0 streams            370 ps    284.1 ps  570 ps    258.6 ps
context column register to ``ctx_data``         570 ps    537.8 ps  370 ps    289.9 ps
``context_valid`` to ``ctx_valid``              570 ps    451.8 ps  370 ps    311.5 ps
``tile_stall`` to ``stall``                     570 ps    441.4 ps  370 ps    238.5 ps
``rst_n`` to ``rst_core_n``                     620 ps    603.2 ps  320 ps    227.5 ps
top ``scan_in`` port to column 0 ``scan_in``    570 ps    556.4 ps  370 ps    233.8 ps
==============================================  ========  ========  ========  ========

The top's ``scan_in`` ports carry their own budget of 450 ps in the
``func`` mode, and the 556.4 ps include it. ``rst_core_n`` reaches all sixteen
tiles from one register, which is why it has 50 ps more than the context.

Tile to top register, column 3 into the row output FIFOs. The tile's part is
970 - Y = 320 ps (run pea_array-09: 134.0 ps), and the top's is Y - 30 = 620 ps:

====================================================  ========  ==================
Path                                                  Top       Run 09, SS
====================================================  ========  ==================
``res_out_data`` to an output FIFO entry              620 ps    230.0 ps
``res_out_valid`` to the FIFO entry's clock gate      620 ps    462.5 ps
``scan_out`` to the top ``scan_out`` port             620 ps    461.3 ps
====================================================  ========  ==================

The ``scan_out`` path includes the top port's own 400 ps.

The minimum input delay of -30 ps is the same clock window seen at FF, where
hold is checked. Data launched by the top or by a neighbouring tile can reach
a tile whose clock lags the launching registers by up to 30 ps. In run
pea_array-09 the offset of the tile pins plus insertion against the top's
register mean was 23.2 ps at FF (the tile ahead) and +10.7 ps at SS, and flat
timing read the tile's internal hold 4 to 6 ps worse inside the top than
alone. An offset of that size the other way, with those 6 ps added, is
29.2 ps, which the window still covers. The tile pads its own inputs for hold
against -30 ps, so that the channels and the top's drivers need no delay
cells. The top meets its side when no data reaches a tile pin before the top's
register mean. At FF in run pea_array-09 the earliest arrivals from that mean
were 6.7 ps on the column 0 streams, 23.2 ps on ``ctx_data``, 61.2 ps on
``ctx_valid``, 65.0 ps on ``stall`` and 110.2 ps on ``rst_core_n``. Between
tiles, the launching tile holds its outputs to its own register mean by the
minimum output delay of 0 ps, the channel adds 0.2 ps and neighbouring tiles
stood 1.6 ps apart. Note that the top's ``scan_in`` ports, with their
minimum input delay of 0 ps, reached column 0 at -1.4 ps, which is 1.4 ps
outside the window if a tile ever lags by the full 30 ps.

The minimum output delay of 0 ps leaves the hold of the row output FIFOs to
the top. A tile that leads the top by up to 30 ps at FF shortens their hold
paths by that amount, and the top pads them.

AHB-Lite register map
---------------------

Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are allowed.
Any other size or an unaligned address, mapped or not, is answered ERROR and
has no effect. Word reads of unmapped addresses return zero with OKAY, and word
writes to them are ignored.

=======  ===============  ======  ==========================================================
Offset   Name             Access  Contents
=======  ===============  ======  ==========================================================
0x000    ``STAGE0``       RW      staging word 0: context of tile (0, 0)
...      ...              RW      staging word w = 4c + r: context of tile (r, c)
0x03C    ``STAGE15``      RW      staging word 15: context of tile (3, 3)
0x040    ``COMMIT``       W       write [7:0]: commit the staging buffer to that context address
0x044    ``CONTROL``      W       write bit 0: start; bit 1: stop (start wins if both are set)
0x048    ``SEQ_BODY``     RW      [7:0] INNER_FIRST, [15:8] INNER_LAST, [23:16] OUTER_FIRST, [31:24] OUTER_LAST
0x04C    ``SEQ_REPEAT``   RW      [15:0] INNER_REPEAT, [31:16] OUTER_REPEAT (extra passes of each loop)
0x050    ``SEQ_TAIL``     RW      [7:0] TAIL_FIRST, [19:16] ROW_ENABLE
0x054    ``STATUS``       R/W1C   see below
0x058    ``ID``           R       [3:0] rows (4), [7:4] columns, [15:8] tail steps
=======  ===============  ======  ==========================================================

Reads of ``COMMIT`` and ``CONTROL`` return zero. Reserved bits (``COMMIT``
31:8, ``CONTROL`` 31:2, ``SEQ_TAIL`` 15:8 and 31:20, ``STATUS`` 31:5, ``ID``
31:16) read zero and ignore writes. A write to ``ID`` is ignored and answered
OKAY. A write to ``STATUS`` acts only on bits 2 and 3. All RW registers reset to
zero. With ``TILE_COUNT`` = 12, ``STAGE12`` to ``STAGE15`` are unmapped.

``STATUS``:

====  ===============  ======  ==================================================================
Bit   Name             Access  Meaning
====  ===============  ======  ==================================================================
0     ``RUNNING``      R       the sequencer runs (synchronized from the core)
1     ``DONE``         R       the last run ended; cleared by the next accepted start
2     ``REFUSED``      W1C     sticky: a command was refused by the core
3     ``ABANDONED``    W1C     sticky: a command was abandoned because of a core reset
4     ``CORE_RESET``   R       the core domain is in reset (synchronized)
====  ===============  ======  ==================================================================

Commands
~~~~~~~~

A write to ``COMMIT`` or to ``CONTROL`` with bit 0 or bit 1 set is a command.
Its data phase is extended with wait states (``ahb_hreadyout`` low) until the
core's acknowledge returns. It then ends with OKAY if the core accepted it and
with the two-cycle ERROR response if the core refused it or the transfer was
abandoned. The number of wait states depends on the two clocks. It is at least
four for a command that reaches the core, and a command issued while
``CORE_RESET`` is set gets one wait state before the ERROR. A write to ``CONTROL`` with neither bit set is no command and ends with
OKAY.

Collisions and ordering
~~~~~~~~~~~~~~~~~~~~~~~

Requests that can meet on one address or resource have these outcomes.

========================================================  ===============================================================
Case                                                      Outcome
========================================================  ===============================================================
commit while the sequencer runs                           ERROR, ``REFUSED`` set, SRAMs unchanged
start while the sequencer runs                            ERROR, ``REFUSED`` set, the run continues
stop while stopped or during the tail                     OKAY, no effect
stop while running                                        OKAY once the core has taken it, the tail follows
settings write while the sequencer runs                   OKAY; the running program keeps the settings copied at its start
staging write after a commit                              takes effect for the next commit only
any command while the core is in reset                    ERROR, ``ABANDONED`` set, no effect
core reset while a command is in flight                   OKAY if the core executed it before the reset (a commit stays written, a run is then stopped), else ERROR with ``ABANDONED`` and no effect
fabric reset while a command is in flight                 the transfer has no response, since ``rst_fabric_n`` also resets the bus master; the core executes the command if it had seen the request, which ``RUNNING`` and ``DONE`` show for a start or stop; software repeats a commit that may have met a fabric reset
core reset ends while a request is still high             the core ignores that request until it has seen it low
``array_stall`` or a FIFO hold around a context change     no effect on results; every stage and the context path hold together
start under ``array_stall``                                step 0 is loaded at the fourth edge after ``array_stall`` is first sampled low
input FIFO full                                           ``row_in_ready`` low; the word waits at the port
input FIFO empty in a popping step of an enabled row      the array holds
output FIFO near full, any row                            the array holds; ``row_out_valid`` stays high until taken
output FIFO empty                                         ``row_out_valid`` low
========================================================  ===============================================================

Reset timing
~~~~~~~~~~~~

Each reset port must be held low for at least 8 ``clk_core`` cycles and at
least 4 ``clk_fabric`` cycles. A transfer may be offered in the first cycle
after the reset's synchronizer releases, and is then taken as usual: the AHB
slave raises ``ahb_hreadyout`` and the row FIFOs raise ``row_in_ready`` only
once their logic is out of reset.
