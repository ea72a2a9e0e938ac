.. ===========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ===========================================================================

=========================
Kannur-CSB Design Review
=========================

1. Scope
========

The plan was read twice for faults before design work, with only the
requirements and the plan at hand. Each finding below is a concrete case that fails on the
plan as first written. The specification carries every fix, and each row names the
bench run or flow step that covers it. Bench runs are the ``+test=`` names of the
top-level testbench.

2. First review
===============

The findings of the first review are listed in the following table.

=====  =================================================  ========  ====================================================  ==================================
ID     Failing case                                       Severity  Fix                                                   Covered by
=====  =================================================  ========  ====================================================  ==================================
DR-1   Contexts and leftover words start at X, so the     serious   40 context-valid flops cleared by the core reset. A   four-state simulation;
       first turn after power-up or a core reset sends              turn with the flop clear uses A = 0, L = 0 and        ``corereset``
       stale bytes and a wrong phase code                           ignores the leftover word
DR-2   An underrun writes L as if a word were taken, so   serious   The word count enters the T2 decision. With k > L     ``underrun``
       the next turn repeats bytes                                  and no word the turn sends L bytes and L becomes 0
DR-3   The context macro does not fit south of the store  serious   Phase bank and context macro south-east between       floorplan check; placement
       and the west third is overfilled                             store and funnel, rate loop along the south, no       density per region
                                                                    region above 60% at global placement
DR-4   A restart is applied twice for a client in         serious   The flag is sampled and cleared in T1, only when      ``restart``
       consecutive slots                                            sampled set. A register write in the same cycle
                                                                    wins
DR-5   A 16-bit GMP count overflows for clients of five   serious   ``gmp_count`` of 20 bits, errors and counts of 21     ``bigclient``
       or more slots                                                bits signed
DR-6   A strip of 7% of the area is off the routing       serious   The strip is a multiple of 8.64 um and the reduced    ``make pin-compare`` on the
       grid, so kept pins move                                      die keeps the coordinate frame                        final layouts of runs r18 and
                                                                                                                          r20-reduced: PINS PASS; its
                                                                                                                          bad cases fail
DR-7   A core reset changes read data in flight or        serious   The core half of the handshake is reset by the        ``corereset``
       serves an acknowledged write twice                           register reset and serves only out of core reset
DR-8   The leftover word is read on the edge on which     serious   Forwarding of each per-client state over its own      ``slots``; RTL assertions
       an earlier turn of the client writes it                      window, the leftover word at distances 1 to 3
DR-9   Lane counts that do not divide 40 were undefined   minor     Refresh every ceil(40 / lanes) cycles, update within  lint at 2, 3, 5 and 8 lanes,
                                                                    floor(40 / lanes) cycles                              bench at 8 lanes, synthesis at 3
                                                                                                                          and 6 lanes (run r13b)
DR-10  Reset on data flops costs about 3.5 points of      minor     Only control state is reset                           four-state simulation
       utilization
DR-11  A scan chain that mixes the two clocks shifts      minor     Each chain holds flops of one clock                   scan shift simulation and the
       across clocks without a lockup latch                                                                               floorplan check, on the placed
                                                                                                                          layout of run r06
=====  =================================================  ========  ====================================================  ==================================

3. Second review
================

The second review worked further cases through the plan. Each case that held is
listed in the following table.

=====  =================================================  ========  ====================================================  ==================================
ID     Failing case                                       Severity  Fix                                                   Covered by
=====  =================================================  ========  ====================================================  ==================================
DR-12  Rewriting a store map entry leaves the client's    serious   A ``FLUSH`` register clears the client's pointers,    ``registers``
       pointers in place, so its words land in another              counts, context and loop state, and a map entry may
       client's FIFO with valid ECC                                 be rewritten only after a flush
DR-13  Integrators wind up while a client is configured   serious   An integrator update is skipped when the step is      ``windup``
       but idle, so its store overflows when traffic                saturated in its direction, and both integrators
       starts                                                       are held at zero while the client has no enabled
                                                                    slot
DR-14  A word written to a place freed in T2 replaces     serious   A place is free for the packer only after its read    ``overflow``
       the word that T3 reads there                                 at the end of T3, and the store has no forwarding
DR-15  A reset asserted asynchronously reaches            serious   Two plain flops follow each reset synchronizer, so    ``regreset``; crossings check
       synchronous reset logic between edges and can                both edges are synchronous, and a reset lasts at
       corrupt a configuration write in flight                      least 8 cycles
DR-16  After scan shift the register port holds a         serious   Both resets are asserted together after shift, for    scan shift simulation with every
       random pending request, which the core serves                at least 8 ``clk_reg`` cycles                         address read back after the
       after the core reset                                                                                               resets, and a stale write as its
                                                                                                                          bad case (``make scan-shift``)
=====  =================================================  ========  ====================================================  ==================================

4. Third review
===============

The third review worked cases through the power grid of Section 10 of the
specification (Floorplan and power) as changed, with M7 straps under the M9 straps
and the halo kept only beside pin edges, and through the reduced outline of
Section 12. Its findings are listed in the following table.

=====  =================================================  ========  ====================================================  ==================================
ID     Failing case                                       Severity  Fix                                                   Covered by
=====  =================================================  ========  ====================================================  ==================================
DR-17  A 128x64 macro is placed with its lower edge on a  serious   No change is needed. Rows, and with them the rails    sign-off drc and lvs (run r13)
       row boundary. The rail of that boundary (0.018               and their vias to the straps, end 1.08 um from every
       um, centred on it) runs 0.009 um inside the                  macro edge (the row halo of Floorplan Data, section
       macro's M1 and M2 obstructions, and the via from             2), so no rail lies within 0.084 um of a macro.
       a core M5 strap that runs to the edge has an M4              Section 10 now states it
       landing that reaches 0.012 um onto the macro's
       VSS pin (0 to 0.096 um), a short when the rail is
       VDD. The macro is 124 rows and 0.12 um high, so
       with its lower edge 0 to 0.15 um above a boundary
       one of its edges is always within 0.084 um of a
       rail. A 64x64 macro (28.00 um) on a boundary
       leaves the via landing of the rail above it 0.068
       um from its M4 obstruction, where 0.072 um is
       required
DR-18  A core M5 strap that runs to a macro's upper or    serious   No change is needed. On the floorplan of run          sign-off drc and lvs (run r13)
       lower edge meets the macro's own M5 straps end to            r13 no M5, M6 or M7 grid shape of one supply
       end there, and Section 10 places the two sets                touches or overlaps one of the other. Spacing is
       independently. A core VDD strap and a macro VSS              judged by the sign-off drc
       strap whose centres are less than 0.192 um apart
       (0.12 um width plus the M5 wide-metal spacing of
       0.072 um) break spacing, and they short when
       aligned. Core straps along a macro's back edge
       meet its outer straps in the same way
DR-19  The rows in a channel between two store columns    serious   No change is needed. The grid places M5 straps of     sign-off grid and ir (run r13)
       end at the macros' M1 and M2 obstructions on both            both nets in every channel: each of the 1,864
       sides, so only core M5 straps inside the channel             channel rows under 4 um on the floorplan of run r13
       feed them. A strap centre must be at least 2.22              has both under an M5 strap
       um from the pin edge and 0.06 um from the next
       macro, which leaves w - 2.28 um of a channel of
       width w. With each net every 5.4 um, a channel
       narrower than 7.68 um can miss a net. With four
       equal channels of 5.4 um or less, at least one
       channel misses a net for every strap offset and
       every VDD to VSS spacing, and the T4 registers
       placed there (Section 6.3) have no supply
DR-20  Section 10 does not say which layers keep the      minor     Section 10 states that the halo applies to the M5     sign-off ir (run r13)
       2.16 um halo. If it is read for M6 as well, every            straps only. The M6 straps run whole across the
       M6 strap over the store stops at each pin edge,              store (60 straps, none cut, on the floorplan of run
       and a piece spans (w - 2.16) + 8.36 um, 11.60 um             r13)
       for a 5.4 um channel. That is shorter than the
       17.28 um M7 pitch, so some pieces, and the macro
       straps under them, reach no M7 strap of their net
       and draw the macro's current through the rails
DR-21  Section 10 gives the M7 straps about 7% of the M7  minor     The figure is corrected to about 8%. The budget       global routing of run r13
       tracks. A strap of 0.544 um needs 0.072 um to a              still holds (see the checked cases below)
       signal wire (M7 spacing table, widths above 0.033
       um), so it blocks every track within 0.36 um of
       its centre, which is 11 tracks. A pair takes 22
       of the 270 tracks in 17.28 um, 8.1%
=====  =================================================  ========  ====================================================  ==================================

The cases that held are listed in the following table, so that the record shows what
was checked.

======================================  ================================================================================
Case                                    Result
======================================  ================================================================================
M7 strap width                          0.544 um is the largest entry of the M7 width table, so the strap is legal and
                                        no M7 shape of the grid is wider.
M6 to M7 via                            The default rule gives 4 by 7 cuts of 0.032 um at a pitch of 0.078 um. The cuts
                                        are 0.046 um apart (0.034 um required), with 0.011 um of enclosure on M6 and
                                        0.022 um on M7. The wide power rule for V6 applies only to M7 straps of 0.288 um
                                        and is not used.
M7 to M8 via                            7 by 20 cuts, 0.046 um apart, which is exactly the V7 spacing. M7 needs no
                                        enclosure.
M8 to M9 via and mesh widths            17 by 16 cuts at a pitch of 0.097 um, 0.057 um apart, which is exactly the V8
                                        spacing. Straps of 1.6 um are below the 1.805 um width that needs two cuts and
                                        the 2.0 um M8 maximum. The 1.0 um wide-metal spacing holds as long as the two
                                        straps of a pair are at least 2.6 um apart, centre to centre.
Track grid                              17.28 um is 270 M7 tracks and 216 M9 tracks. An M9 strap centred on an M7 track
                                        keeps every M7 strap on a track, as the M7 on-grid rule requires.
M7 at the keep-out's south-west corner  Each 17.28 um keeps 248 M7 tracks for signals, 223 after the 0.10 reserve, and
                                        M7 carried 2% of its capacity in the global route reported in Kannur-CSB
                                        Floorplan Data, Section 4. The straps of the keep-out's columns end at its south
                                        edge and cross none of the routes that turn east beneath it.
North pin spacing                       The 114 north pins have 192.67 um west of the keep-out, 1.69 um (26 M7 tracks)
                                        each, and about 177 um once the strap positions are removed.
Keep-out                                The keep-out covers 128.088 by 39.42 um of the core (from x = 193.752 um and
                                        y = 120.96 um), which matches the core less keep-out of 46,048 um2. The plan
                                        ends the straps of M5 to M9 at these edges, so none enters it.
Reduced outline                         8.64 um is 16 row pairs, 135 M7 tracks, 108 M8 and M9 tracks and half the mesh
                                        pitch. The M5, M7 and M9 straps keep their x positions, so the M9 supply pins
                                        stay in place, and the keep-out's south edge is 206 row pairs above the new core
                                        edge.
Current path from the M9 pins           The path is complete outside the store channels (DR-19). Each M6 strap is fed
                                        every 17.28 um as with the former via stacks, and the M7 segment to the mesh is
                                        at most 8.64 um long. The kit's technology LEF gives no resistance, so the drop
                                        itself is left to the sign-off IR drop. The rail between a pin edge and the
                                        first strap beyond the halo is a dead end of up to 7.62 um and drops about 8
                                        times as much as a rail between two straps of its net 5.4 um apart.
======================================  ================================================================================

5. Fourth review
================

The fourth review worked cases through the M7 pitch of 8.64 um in Section 10 of
the specification (Floorplan and power), reading only the requirements, the
plan and that section with the grid's script. Its findings are listed in the
following table.

=====  =================================================  ========  ====================================================  ==================================
ID     Failing case                                       Severity  Fix                                                   Covered by
=====  =================================================  ========  ====================================================  ==================================
DR-22  The plan allows M7 straps only under the M9        serious   Section 10 states the deviation and its reason: the   grid drc on the floorplan (make
       straps, where the stack from M6 to the mesh                  macros draw about 80% of the power and their          grid-drc, default draw and seed
       needs them. The new grid puts 18 of its 37                   current crossed up to 8.6 um of 0.288 um M6. M7       1, commit f55e564); sign-off ir
       pairs between the M9 straps, so M7 carries                   keeps 84% of its tracks for signals, and global       of run r15 (not run yet)
       power where the plan gives it to signals                     routing used 2.9% of it (run r14)
DR-23  The requirement counts 3 mW for each macro. At     serious   Section 10 states how sign-off counts a macro: its    sign-off power and ir (run r14:
       that figure the block draws about 105 mW and r14             Liberty power at the workload plus the 3 mW of the    8.86 mW a macro, 221.6 mW);
       might meet 3% as it was. Sign-off counts 8.86 mW             limits, 8.86 mW in r14. The grid is sized for that    sign-off ir of run r15 (not run
       for each macro, and the macros' Liberty view is              figure, the stricter reading, and the figure is an    yet)
       typical-only                                                 estimate from a typical-only view
DR-24  At the core's west edge the first M7 strap of      minor     No change is needed. The edge columns hold packer     sign-off ir of run r15 (not run
       VSS lies 7.52 um in, and the last VDD strap ends             cells and no macro, and the distance is the one the   yet)
       4.86 um short of the east core edge, so the                  grid had before; Section 10 states the shorter
       shorter M6 path holds only inside                            path for the interior only
DR-25  pdngen counts offsets from the core's lower        minor     The M6 and M8 offsets are computed from the core's    grid drc of the reduced
       edge, which the reduced outline raises by 8.64               lower edge, so that every strap keeps its place.      outline's floorplan (make
       um. M6 then moves by 3.24 um and M8 by half its              On the two floorplans of commit 1e555a9 all 146       grid-drc OUTLINE=reduced,
       pitch, and an M8 VSS strap from 120.92 to                    M6 to M8 straps above the strip are identical, and    passed on 106 of 528 windows)
       122.52 um crosses the keep-out's south edge at               the reduced grid adds one M6 pair at its new core
       120.96 um and is cut east of it                              edge (10.43 to 11.10 um)
=====  =================================================  ========  ====================================================  ==================================

The cases that held are listed in the following table.

======================================  ================================================================================
Case                                    Result
======================================  ================================================================================
Track grid                              8.64 um is 135 M7 tracks of 0.064 um, and the 3.2 um from a VDD to a VSS strap
                                        is 50, so every new strap keeps the track phase of the old ones and blocks the
                                        same 11 tracks.
Signal budget                           The straps take 22 of every 135 M7 tracks (16.3%).
Vias                                    The new pairs cross M6 and M8 as the old ones do, with the same V6 arrays at
                                        0.078 um pitch and V7 areas of 0.544 by 1.6 um. There is no M6 to M9 connect,
                                        so no wide stack passes through M7.
Keep-out                                The straps of the keep-out's columns stop at its south edge. The last
                                        full-height pair ends 3.2 um west of its west edge.
Pins                                    The M9 pitch and offset are unchanged, so the supply pins keep their places.
======================================  ================================================================================
