.. ===========================================================================
.. integration.rst  Kannur-CSB datasheet for chip integration
.. ===========================================================================

=================================
Kannur-CSB Integration Datasheet
=================================

1. Design
=========

``kannur_csb`` is one client clock synthesizer bank of the OTN demapper, a
flat ASAP7 block of about 109,500 placed cells and 20 register-file macros
(15 fakeregfile_128x64, 5 fakeregfile_64x64). Run r22 placed 109,951 cells
besides taps, fillers and decaps. The block takes client bytes from the
demapper on the west edge, sends them to the client framers on the east edge
and phase codes to the transmit synthesizers on the south edge, and is
configured through a register port on the north edge. Its behaviour is given
in the Kannur-CSB Specification and the Kannur-CSB Interface Specification.

The full outline's figures of this datasheet are from run r22, on the
frozen RTL of commit 4f100d2: its views (``make views`` on its final
database after the ECO), its final database, and its release sign-off run
(SIGNOFF PASS; setup +6.10 ps at SS, hold +5.54 ps at FF, drop 2.01% on
VDD). The reduced outline's figures are from run r23-reduced, on the same
frozen RTL: its views (``make views OUTLINE=reduced``), its final database
and its sign-off run (SIGNOFF PASS; setup +14.70 ps at SS, hold +5.06 ps
at FF, drop 2.41% on VDD). The project's README gives the state and the
release. The pin, model,
budget, strap and file-size figures of sections 3, 4, 5, 7 and 10 are
printed from the views by ``scripts/integration_tables.py``. Every figure
below names the run that made it.

2. Outlines
===========

The block is delivered in two revisions that share one coordinate frame. The
reduced outline gives up a strip of 8.64 um along the south edge, and every
other edge, the keep-out and the west, north and east pins stay where they
are. The outlines are given in the following table.

==============  ==============================  ==============================
Item            Full                            Reduced
==============  ==============================  ==============================
Die (um)        (0, 0) to (322.92, 161.46)      (0, 8.64) to (322.92, 161.46)
Size (um)       322.92 x 161.46                 322.92 x 152.82
Area (um2)      52,139                          49,349
Core margin     1.08 um on each side            1.08 um on each side
Routed          run r22                         run r23-reduced
==============  ==============================  ==============================

The sign-off figures of the two revisions are given in the following
table (the release sign-off runs of runs r22 and r23-reduced, both on
the frozen RTL of 4f100d2 and in mode func).

=========================  =========================  =========================
Figure                     Full (r22)                 Reduced (r23-reduced)
=========================  =========================  =========================
Setup at SS                +6.10 ps                   +14.70 ps
Hold at FF                 +5.54 ps                   +5.06 ps
Static IR drop             2.01%                      2.41%
Power at TT                222.0 mW                   221.2 mW
Clock latency at SS        518 ps                     520 ps
Port skew at SS            41.2 ps                    31.2 ps
Verdict                    SIGNOFF PASS               SIGNOFF PASS
=========================  =========================  =========================

The revision is selected with the make variable ``OUTLINE``, which is
``full`` by default (``make views OUTLINE=reduced``). The results of each
revision lie in a variant of their own, build/flow/results/asap7/kannur_csb/
followed by the outline's name.

Coordinates in this datasheet are in the frame. The abstract of each
revision has its origin at the lower-left corner of its die, which for the
reduced outline is 8.64 um above the frame's origin. Every y coordinate of
its abstract is therefore 8.64 um less than here, and the abstract names the
GDS structure with that offset (``FOREIGN kannur_csb 0.000 -8.640``), since
the GDS keeps the frame's coordinates.

3. Pins
=======

All signal pins are 0.024 um wide and reach 0.192 um into the block from its
edge. They sit on the routing tracks, so the spacing between neighbours varies
by one track pitch (0.048 um on M4 and M5) around its mean. Buses run from bit
0. West and east pins are ordered from north to south, and north and south
pins from west to east, as given in the following table (run r22's
abstract, the same as run r18's).

=====  =====  ====  ===========================  ===========  =================================================
Edge   Layer  Pins  Span (um)                    Mean pitch   Order
=====  =====  ====  ===========================  ===========  =================================================
West   M4     322   y = 158.220 down to 11.868   0.456 um     ``in_valid``, ``in_client``, ``in_data``,
                                                              ``in_mask``, ``gmp_valid``, ``gmp_client``,
                                                              ``gmp_count``
East   M4     295   y = 118.812 down to 11.868   0.364 um     ``out_valid``, ``out_client``, ``out_data``,
                                                              ``out_mask``
North  M5     114   x = 2.172 to 191.580         1.676 um     ``reg_req``, ``reg_we``, ``reg_addr``,
                                                              ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
                                                              ``clk_reg``, ``rst_reg_n``, ``clk_core``,
                                                              ``rst_core_n``, ``scan_en``, ``scan_in``,
                                                              ``scan_out``
South  M5     14    x = 198.300 to 210.780       0.960 um     ``tx_valid``, ``tx_client``, ``tx_phase``
=====  =====  ====  ===========================  ===========  =================================================

South pins lie on the die's lower edge, at y = 0 in the full outline and at
y = 8.64 in the reduced one, with the same x coordinates. The lowest west and
east pins are at the same height in both outlines. The clock, reset and scan
enable pins are given in the following table (pin centres, run r22's
abstract).

================  ==============
Pin               x on the north
                  edge (um)
================  ==============
``clk_reg``       131.244
``rst_reg_n``     132.924
``clk_core``      134.604
``rst_core_n``    136.284
``scan_en``       137.964
================  ==============

4. Clocks and resets
====================

The two clocks are asynchronous to each other, and every crossing inside the
block is a two-flop synchronizer or data held under a synchronized handshake.
The top must declare them asynchronous. The clocks of each mode are given in
the following table.

=======  ==============================  =====================  ===============
Mode     ``clk_core``                    ``clk_reg``            ``scan_en``
=======  ==============================  =====================  ===============
func     941 ps (1.0625 GHz)             4.0 ns (250 MHz)       0
shift    10 ns                           10 ns                  1
=======  ==============================  =====================  ===============

The block's own constraints add 28 ps of setup and 8 ps of hold uncertainty to
both clocks. ``scan_en`` switches only while the clocks are stopped or
shifting at 100 MHz.

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, and the path from the pin
to that synchronizer is bounded to 941 ps with no hold requirement. A reset
pulse lasts at least 8 cycles of its domain's clock. The core leaves reset on
the third rising ``clk_core`` edge after the first edge that samples
``rst_core_n`` high.

After scan shift every register is undefined. Both resets are then asserted
together for at least 8 ``clk_reg`` cycles before traffic or register access
starts, and may be released in either order.

The clock insertion delays, from the clock pin to the registers, are given in
the following table. The first two rows come from the clock-pin arcs of the
timing models of section 10, written from run r22's final database after
its ECO, without derate, for a rising edge. The last row gives the mean clock arrival at the
registers and its skew in the release sign-off of run r22.

==========================  =====================  =====================
Figure                      SS                     FF
==========================  =====================  =====================
``clk_core``                357.2 to 523.0 ps      217.5 to 335.1 ps
``clk_reg``                 77.7 to 87.3 ps        47.5 to 54.3 ps
``clk_core``, sign-off      518 ps, skew 136 ps    304 ps
==========================  =====================  =====================

5. Port budgets
===============

Every input is registered at its pin and every output is driven from a
register. Each budget counts from the mean clock arrival at the block's
registers, and the constraints give the delay against the clock pin of the
register nearest that mean. The inputs are driven by a ``BUFx2_ASAP7_75t_R``
and every output drives 5 fF. The budgets of the func mode are given in the
following table, each from 0 (min) to the value shown (max), as in run r22's
constraints.

====================================================  =====  =========  ==============
Ports                                                 Edge   Clock      Budget
====================================================  =====  =========  ==============
``in_*``, ``gmp_*``                                   west   clk_core   input 380 ps
``out_*``                                             east   clk_core   output 470 ps
``tx_*``                                              south  clk_core   output 520 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  north  clk_reg    input 1.8 ns
``reg_ack``, ``reg_rdata``                            north  clk_reg    output 1.8 ns
``scan_in[14:0]``, ``scan_out[14:0]``                 north  clk_core   376.4 ps each
``scan_in[15]``, ``scan_out[15]``                     north  clk_reg    1.6 ns each
====================================================  =====  =========  ==============

The scan ports carry 40% of their clock's period. In shift mode the
functional ports keep the budgets above against the 10 ns clocks, and the scan
ports get 4.0 ns each way. The resets and ``scan_en`` have no budget.

The timing models give what the block asks at its pins, against the clock at
its clock pin. Their worst figures by interface are given in the following
table (run r22, without derate or uncertainty, clock-to-output at 5 fF). A
positive hold figure means that the data must stay that long after the clock
edge at the block's pin, because of the block's clock insertion delay.

=====================================  ======================  ======================
Ports                                  SS                      FF
=====================================  ======================  ======================
``in_*``, setup and hold               -157.6 ps, 318.2 ps     -144.7 ps, 210.6 ps
``gmp_*``, setup and hold              -205.2 ps, 337.8 ps     -151.9 ps, 211.6 ps
``out_*``, clock to output             583.0 to 697.2 ps       340.2 to 401.3 ps
``tx_*``, clock to output              596.6 to 613.3 ps       364.6 to 371.1 ps
``reg_*`` inputs, setup and hold       123.4 ps, 41.5 ps       58.4 ps, 33.8 ps
``reg_*`` outputs, clock to output     219.6 to 339.1 ps       122.1 to 173.2 ps
``scan_in[14:0]``, setup and hold      -147.2 ps, 327.6 ps     -129.5 ps, 212.0 ps
``scan_out[14:0]``, clock to output    534.1 to 600.5 ps       330.0 to 372.7 ps
=====================================  ======================  ======================

The reduced outline's models, written the same way from run r23-reduced's
final database on the same frozen RTL (``make views OUTLINE=reduced``,
printed by ``scripts/integration_tables.py build/views/reduced``), give
the figures of the following table. Its own tree gives other insertion
delays (clk_core 334.6 to 478.0 ps at SS and 204.1 to 304.4 ps at FF,
against the full outline's 357.2 to 523.0 ps and 217.5 to 335.1 ps in run
r22), so a top that holds both revisions must be balanced to the one it
instantiates. Two scan outputs, ``scan_out[1]`` and ``scan_out[14]``, have
a larger driver whose tables start at 11.52 fF; their clock to output at
5 fF is read by the line through the tables' first two points, as a timer
reads them.

=====================================  ======================  ======================
Ports, reduced outline                 SS                      FF
=====================================  ======================  ======================
``in_*``, setup and hold               -67.6 ps, 309.0 ps      -112.0 ps, 212.7 ps
``gmp_*``, setup and hold              -194.4 ps, 339.5 ps     -166.2 ps, 217.1 ps
``out_*``, clock to output             558.4 to 716.0 ps       326.9 to 405.3 ps
``tx_*``, clock to output              581.5 to 677.4 ps       340.5 to 386.7 ps
``reg_*`` inputs, setup and hold       122.2 ps, 0.5 ps        65.4 ps, 11.2 ps
``reg_*`` outputs, clock to output     211.3 to 333.8 ps       120.9 to 172.9 ps
``scan_in[14:0]``, setup and hold      -160.5 ps, 341.6 ps     -141.3 ps, 223.9 ps
``scan_out[14:0]``, clock to output    570.0 to 734.5 ps       344.2 to 441.2 ps
=====================================  ======================  ======================

6. Keep-out
===========

The keep-out is the north-east rectangle from (193.752, 120.960) to
(322.920, 161.460) um, in both outlines. The block has no cell, pin, wire or
power strap inside it, and its database holds a placement blockage and an
obstruction on every routing and cut layer there (run r22, final database).

7. Power
========

The block is joined to the top's supply at its M9 straps, which are its
``VDD`` and ``VSS`` pins. Each strap is 1.6 um wide and runs north to south.
They come in pairs, ``VSS`` then ``VDD`` 1.6 um apart, repeating every
17.28 um. The straps are given in the following table (run r22's abstract).

=====  ======  ================================  =================================
Net    Straps  Left edges (um)                   Extent in y (um)
=====  ======  ================================  =================================
VSS    19      4.60 + 17.28 k, k = 0 to 18       1.071 to 160.389 for k = 0 to 10,
                                                 1.071 to 119.960 for k = 11 to 18
VDD    19      7.80 + 17.28 k, k = 0 to 18       as VSS
=====  ======  ================================  =================================

The straps east of x = 193.752 end 1 um below the keep-out. Both ends stop
1.071 um inside the die, so a top strap reaches into the outline to meet them.
The reduced outline's grid is built the same way on its smaller core. Its
abstract (run r23-reduced) gives the same 19 straps of each net, with the
same widths and left edges; in the frame they run from y = 9.711 to
160.389 um for k = 0 to 10 and to 119.960 um for k = 11 to 18, so they end
at the same places as the full outline's at the north and 1.071 um inside
the reduced die at the south.

Inside the block, M1 and M2 carry the rails, M5 and M6 the straps over cells
and macros, M7 straps of 0.544 um lie under the M9 straps, and M8 and M9 form
the mesh (Kannur-CSB Specification, section 10). Run r22's M9 pins are the
same as runs r12's and r18's.

The static IR drop of run r22, with the M7 straps at 8.64 um, is VDD
2.01% (14.0 mV) and VSS 1.66% (11.6 mV) against the 3% limit, both at the
funnel's leftover register file ``u_funnel.g_part[1]``. The figure counts
each register file's Liberty power plus 3 mW. The power of run r22 is
222.0 mW at TT on the bench's workload, 177.2 mW of it in the register
files, and is an estimate, since the register files have a typical view
only (release sign-off of run r22).

8. Layers
=========

The layers are used as given in the following table.

========  ===================================================================
Layers    Use
========  ===================================================================
M1        cell pins and rails
M2 to M7  signal routing (clocks on M4 to M7), M2 rails, M5 and M6 straps
M4, M5    signal pins (west and east on M4, north and south on M5)
M8, M9    power mesh, the M9 straps being the supply pins
========  ===================================================================

The register files block M1 to M4 over their area. The abstract obstructs
M1 to M9, the pad layer and the threshold-voltage implants over the outline
less the keep-out, which it leaves open on every layer. On M9 and the pad
layer it also leaves an opening over each pair of supply straps, 1 um clear
of both (the M9 spacing of wide wires), over the whole height of the
outline. A top M9 strap can run in from the edge onto a block strap, or a
top pad-layer strap can drop vias onto it. The top routes no signal across
the block.

9. Latency
==========

The latencies seen at the ports are given in the following table.

==============================  ===============================  =====================================
Figure                          Value                            Source
==============================  ===============================  =====================================
Slot to egress                  8 ``clk_core`` cycles, fixed     Kannur-CSB Specification, section
                                                                 6.3, and 8 measured in run r22
Register access                 ``reg_ack`` rises on the fourth  Kannur-CSB Specification, section
                                or fifth ``clk_reg`` edge after  8.1
                                the one that samples
                                ``reg_req`` high, and falls on
                                the edge after the one that
                                samples ``reg_req`` low, with
                                the core running
Core reset release              third ``clk_core`` edge after    Kannur-CSB Specification, section
                                the first that samples           3.1
                                ``rst_core_n`` high
==============================  ===============================  =====================================

10. Views
=========

The views are built with ``make views`` from the outline's routed results,
6_final.odb and 6_final.gds, and never start the flow. ``BUILD`` names the
build folder and ``OUTLINE`` the revision. The views are written to
build/views/ followed by the outline's name. The abstract, netlist and
parasitics come from one OpenROAD session, and each model and each mode's
constraints from a session of its own. A model is written with one corner's
libraries loaded, since with both loaded the fast model can take the slow
corner's clock-to-output. The views of run r22's database after its ECO
(full outline) are given in the following table.

=====================  ===========  ============================================
File                   Size         Content
=====================  ===========  ============================================
kannur_csb.gds         192,269,212  layout, as streamed by the flow
kannur_csb.lef         119,359      abstract, open over the keep-out and
                                    the supply straps (section 8)
kannur_csb_ss.lib      617,020      timing model at SS, 0.63 V, 100 C
kannur_csb_ff.lib      615,587      timing model at FF, 0.77 V, 0 C
kannur_csb.v           16,031,176   gate netlist
kannur_csb_ss.spef     244,887,848  parasitics for SS
kannur_csb_ff.spef     244,887,848  parasitics for FF
kannur_csb.func.sdc    328,863      func mode constraints
kannur_csb.shift.sdc   331,540      shift mode constraints
=====================  ===========  ============================================

The sizes are in bytes. The netlist leaves out taps, fillers and decaps,
which have no timing view and no signal pin, so it matches the models and the
parasitics. Its supply pins are not written.

The kit gives one set of extraction rules, so both SPEF files come from one
extraction with them and differ only in their header.

The models are written in the func mode from its constraints without the
driving cell, since a model counts the driving cell into every arc from the
port, the clock ports' included, and the top adds its own driver. They carry
no derate and no uncertainty. With the block's 5% derate, the setup and hold
arcs of ``in_valid`` at SS came out 32 ps and 31 ps more demanding in a path
report on run r18's views, counted from the clock pin as in the models; the
report was not repeated on run r22's views. The
models have no arc for ``scan_en``, which the func mode holds at 0.

The SDC files hold each mode's constraints, with the register nearest the
mean clock arrival found on the routed database with both corners loaded, as
in the flow. They name that register's clock pin and need no other file.

``make check-views``, which ``make views`` runs, reads the views back. The
netlist's 745 port bits must appear as pins of the abstract, on M4 or M5 at
the outline, and of both models, with an arc for every port but ``scan_en``.
The abstract must have the outline's size, M9 straps for ``VDD`` and ``VSS``
and obstructions on M1 to M7, none of them in the keep-out or over a supply
pin. The keep-out is taken from the flow's own definition of it. Each SPEF
must list every port and its net, and each SDC must set the mode's clocks and
case and bound every data port. A copy whose abstract lacks ``scan_en`` must
fail on that pin alone. ``make check-views-bad`` holds the abstract checks to
trimmed abstracts without a routed block, and CI runs it.

Read together in OpenSTA, outside ``make check-views``, the netlist, the SS
parasitics and the func constraints of run r18 gave a worst setup slack of
+5.25 ps with no negative slack, and with the FF libraries and parasitics a
worst hold slack of +2.785 ps, the figures of run r18's sign-off. Of the
drivers, 3,104 had no parasitics: 2,973 dummy clock loads with no output net
and 131 register-file outputs whose nets have no load. This reading was not
repeated on run r22's views.

11. Not checked
===============

The items that the views and this datasheet do not cover are given in the
following table, each with its reason.

=========================================  =====================================================
Item                                       Reason
=========================================  =====================================================
Pins of the reduced outline's abstract     Built from run r23-reduced's final database and
                                           passed ``make check-views``. Sections 3 and 4
                                           tabulate the full outline's abstract; the reduced
                                           one's pins differ by the strip alone, as the pin
                                           comparison of the two final layouts shows.
DRC and LVS of the views                   The release sign-off of run r22 found routing, DRC
                                           and LVS clean, with no routing or DRC violation and
                                           no short or open. Its DRC deck ran on 113 of the
                                           die's 561 windows and did not judge 79,009
                                           markers of rules that stock blocks break too. Its LVS traced metal
                                           and vias to the cells' pins without extracting
                                           devices, since the kit has no LVS deck. The
                                           sign-off of run r23-reduced found the reduced
                                           outline clean in the same way (77,769 markers
                                           not judged).
Internal timing                            Setup and hold are met in both modes at SS, TT and
                                           FF in the release sign-off of run r22 and the
                                           sign-off of run r23-reduced. The
                                           register files have a typical view only, timed with
                                           a 10% derate at SS and FF, so every internal figure
                                           through them is an estimate.
Port arcs and the register files           The models use the typical view of the register
                                           files at both corners. No port arc passes a
                                           register file, since every port is registered.
Corner parasitics                          The kit has no SS or FF extraction rules, so the
                                           SS and FF parasitics are the same.
Top power hookup                           No top grid has been joined to the M9 pins yet. The
                                           abstract leaves M9 and the pad layer open over the
                                           pins.
Antennas at the pins                       The abstract carries no antenna figures, so a top
                                           check does not see the block's input gates.
Register-file layout                       The GDS references fakeregfile_128x64 and
                                           fakeregfile_64x64 (20 instances) without defining
                                           them, since the kit has no layout for them.
Netlist for LVS                            The netlist leaves out taps, fillers and decaps and
                                           has no supply pins. No LVS netlist is delivered.
Shift mode model                           The models are of the func mode. The shift mode is
                                           delivered as constraints only.
Reference register at one corner           The SDC files choose it with both corners loaded.
                                           A session with one corner may choose another
                                           register, which was not compared.
=========================================  =====================================================
