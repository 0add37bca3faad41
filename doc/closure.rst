Timing closure of the tile
==========================

Stage slack
-----------

The table gives the worst setup slack of each pipeline stage of the signed-off
tile (run pe_tile-06, SS corner, func mode, with the extracted SPEF), as
printed by ``make stage-slack``. A stage is named by the prefix of its
registers. The output registers carry their port names after synthesis and are
counted as S8.

=========  =========  ==========  =============================================
Stage      Endpoints  Slack (ps)  Worst path
=========  =========  ==========  =============================================
S0         98         58.5        ``ctx_valid`` to ``s0_ctx``
S1         221        365.5       ``s0_ctx`` (register file index) to ``s1_b``
S2         389        147.5       ``s1_b`` to ``s2_alu`` (compare for MIN/MAX)
S3         281        302.7       ``s2_carry`` to ``s3_product``
S4         341        302.1       ``s3_product`` to ``s4_acc_preset``
S5         287        308.1       ``s4_acc_addend`` to ``s5_acc`` (accumulate loop)
S6         141        260.2       ``s5_round_en`` to ``s6_result_high``
S7         578        382.0       ``reset_q`` to the register file
S8         66         406.3       ``reset_q`` to the output registers
=========  =========  ==========  =============================================

Every stage is positive at SS. S0 is bound by the 600 ps input budget of the
context port and the hold padding of the inputs, not by logic depth.

Cloned registers
----------------

No register is cloned. The context register, the stall register and the reset
register each drive their loads through buffer trees built by repair, and
placed timing showed no need for a clone:

=================  ====================================  ======================
Register           Worst placed path through its fanout  Slack at placement
=================  ====================================  ======================
``stall_q``        ``stall`` to ``stall_q`` and the gates  131.5 ps (routed)
``s0_ctx[6:4]``    register file index to ``s1_b``       +425.6 ps (run pe_tile-04)
``reset_q``        ``reset_q`` to the S7 register file   +441.9 ps (run pe_tile-04)
=================  ====================================  ======================

At the top, the stall, ``ctx_valid`` and tile reset registers each drive all 16
tiles from one register. The top's placed timing (run pea_array-04, +80.6 ps at
SS) did not call for a clone either.

Clocking the top
----------------

The top's core clock has three parts. The designed trunk feeds the 16 tile
clock pins, the flow's tree feeds the top's own registers and clock gates, and
the SRAM clock pins join that tree after it is built. The tile pins must lead
the top's registers by the tile's insertion delay (199 ps at SS and 114 ps at
FF), and the corners disagree on how much: the trunk and the tile are mostly
cells, while the register tree spans the die and has more wire.

Three measures bring the two sides together in run pea_array-08:

- Each column's SRAM output registers and distribution registers are placed
  in regions beside their SRAM, each with its clock gate
  (``flow/pea_array/context_regions.tcl``). Spread over three channels in run
  pea_array-07, these groups gave 182 ps of clock slew at TT.
- The top's scan chains visit each clock gate's registers in one run, so that
  few scan hops cross between branches of the tree. The tree stage then
  needed 3,673 hold buffers, against 10,167 in run pea_array-05.
- The trunk is balanced at the tree stage on the mean offset over both
  corners, and again on the extracted routed database. There the register
  side of the tree is slowed one level at a time from the clock port by RVT
  swaps, which need no new wires (``flow/pea_array/route_eco.tcl``). RVT slows
  the SS corner more than the FF corner, which is the direction in which the
  extracted offsets differ.

========================================  ===========  ===========
Boundary offset, run pea_array-08         SS           FF
========================================  ===========  ===========
Tree stage, placement estimate            +16.9 ps     -19.4 ps
Routed, extracted                         +64.6 ps     +22.4 ps
After six levels of RVT swaps             +0.1 ps      -1.2 ps
========================================  ===========  ===========

The register tree arrives about 50 ps earlier at SS on the extracted wires
than the placement estimate gives, which is why the tree stage alone cannot
hold the 30 ps window.

In run pea_array-09 the routed offset was +10.7 ps at SS and -23.2 ps at FF.
Its mean over both corners (-6.3 ps) lay within half a swap step, so no level
was swapped, and the tile pins were left 23.2 ps ahead of the register mean at
FF. Sign-off, reading the tile's Liberty views, then missed hold by 2.2 ps on
five tile-to-FIFO paths, and the flat check by 8.9 ps on 462 tile-boundary
endpoints.

Taps that fed late port registers from higher in their branch were tried at
the tree stage of run pea_array-08 and dropped. Fed directly, their long wires
loaded the branches above them and hold repair could not finish (-73.5 ps at
FF). Fed through a small buffer, they came out up to 64 ps late at SS.

From run pea_array-09 the tree stage refeeds such leaves through chains of
full-size buffers (``flow/pea_array/port_leaves.tcl``). After the trunk is
built, each leaf whose port registers arrive more than 20 ps after the mean
register arrival at SS is tried on the output of each buffer above it, up to
five levels, through a straight chain of BUFx16f at most 70 um apart, and the
feed that brings its port registers nearest the mean is kept. The chains carry
only their leaf, so the branches above see one more buffer input. In run
pea_array-09, 16 of the 36 port-register leaves were refed and the worst port
register came to 27.7 ps from the mean (placement estimate, SS); the latest
leaf's port registers had been 59.3 ps late on average. Hold repair at the
tree stage then finished. The choice is made at SS alone, and the FF corner is only seen at
sign-off.
