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
DR-6   A strip of 7% of the area is off the routing       serious   The strip is a multiple of 8.64 um and the reduced    pin comparison of the two
       grid, so kept pins move                                      die keeps the coordinate frame                        outlines (not run yet)
DR-7   A core reset changes read data in flight or        serious   The core half of the handshake is reset by the        ``corereset``
       serves an acknowledged write twice                           register reset and serves only out of core reset
DR-8   The leftover word is read on the edge on which     serious   Forwarding of each per-client state over its own      ``slots``; RTL assertions
       an earlier turn of the client writes it                      window, the leftover word at distances 1 to 3
DR-9   Lane counts that do not divide 40 were undefined   minor     Refresh every ceil(40 / lanes) cycles, update within  lint at 2, 3, 5 and 8 lanes,
                                                                    floor(40 / lanes) cycles                              bench at 8 lanes (synthesis at 3
                                                                                                                          and 6 lanes not run)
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
DR-16  After scan shift the register port holds a         serious   Both resets are asserted together after shift, for    scan shift simulation with a
       random pending request, which the core serves                at least 8 ``clk_reg`` cycles                         first register access
       after the core reset                                                                                               (``make scan-shift``)
=====  =================================================  ========  ====================================================  ==================================
