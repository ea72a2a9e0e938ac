.. ===========================================================================
.. interface.rst  Ports, registers and their ordering rules
.. ===========================================================================

====================================
Kannur-CSB Interface Specification
====================================

1. Overview
===========

This document gives what is seen at the ports and registers of ``kannur_csb``,
fully enough to verify the block from its ports. The behaviour behind the ports is
given in the Kannur-CSB specification, whose section numbers are cited here.
Times are at the pins. ``clk_core`` is 941 ps and ``clk_reg`` is 4.0 ns, and the
two are asynchronous.

2. Ports
========

All ports are listed in the following table. Every input is registered at its
pin, and every output is driven from a register.

===================  ====  =====  =====  ==========  ===============================
Port                 Dir   Width  Edge   Clock       Budget
===================  ====  =====  =====  ==========  ===============================
``in_valid``         in    1      west   clk_core    input 380 ps
``in_client``        in    6      west   clk_core    input 380 ps
``in_data``          in    256    west   clk_core    input 380 ps
``in_mask``          in    32     west   clk_core    input 380 ps
``gmp_valid``        in    1      west   clk_core    input 380 ps
``gmp_client``       in    6      west   clk_core    input 380 ps
``gmp_count``        in    20     west   clk_core    input 380 ps
``out_valid``        out   1      east   clk_core    output 470 ps
``out_client``       out   6      east   clk_core    output 470 ps
``out_data``         out   256    east   clk_core    output 470 ps
``out_mask``         out   32     east   clk_core    output 470 ps
``tx_valid``         out   1      south  clk_core    output 520 ps
``tx_client``        out   6      south  clk_core    output 520 ps
``tx_phase``         out   7      south  clk_core    output 520 ps
``reg_req``          in    1      north  clk_reg     input 1.8 ns
``reg_we``           in    1      north  clk_reg     input 1.8 ns
``reg_addr``         in    10     north  clk_reg     input 1.8 ns
``reg_wdata``        in    32     north  clk_reg     input 1.8 ns
``reg_ack``          out   1      north  clk_reg     output 1.8 ns
``reg_rdata``        out   32     north  clk_reg     output 1.8 ns
``clk_core``         in    1      north  n/a         1.0625 GHz
``clk_reg``          in    1      north  n/a         250 MHz
``rst_core_n``       in    1      north  async       at least 8 ``clk_core`` cycles
``rst_reg_n``        in    1      north  async       at least 8 ``clk_reg`` cycles
``scan_en``          in    1      north  n/a         0 in functional mode
``scan_in``          in    16     north  shift       shift mode only
``scan_out``         out   16     north  shift       shift mode only
===================  ====  =====  =====  ==========  ===============================

The transfers at the data ports, the reset behaviour and the register map are given
in sections 2, 3 and 8 of the Kannur-CSB specification. The driving cell of every
input is a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

3. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the outcome depends on an edge that the ports do not
show, the table says which orders are allowed.

===================================================  ==========================================================
Case                                                 Outcome
===================================================  ==========================================================
Write of ``OFFSET[c]`` or ``NOMINAL[c]`` and a turn  The turn uses the old value if its T1 is at or before the
of client c                                          serve edge, else the new one. ``NOMINAL`` takes effect at
                                                     the client's next refresh. Either order may be seen for
                                                     one turn.
Calendar write while the slot is in use              One turn of the slot may show either entry, and every
                                                     later turn shows the new one.
``RESTART`` for a client in consecutive slots        Each write sets the flag, and the next turn that samples
                                                     it restarts, so writes with no turn of the client between
                                                     them restart one turn. A write served in the cycle in
                                                     which a turn samples the flag leaves it set, so the next
                                                     turn restarts too.
``RESTART`` and a core reset                         The core reset clears the flag.
``ECC_TEST`` armed and a store write                 The first store write after the serve edge, of any
                                                     client, carries the inverted bits and clears bit 31. A
                                                     read of ``ECC_TEST`` shows bit 31 set until then.
A count read while its event occurs                  The read returns the count at the serve edge. An event in
                                                     the serve cycle shows in the next read.
A count write and its event in one cycle             The count becomes 1.
``STATUS`` write of 1 and its event in one cycle     The bit stays set.
``FLUSH`` of a client                                Allowed once the client's slots are disabled, its last
                                                     transfer was on ``in_data`` before ``reg_req`` of the
                                                     ``FLUSH`` write rose, and the disabling write was
                                                     acknowledged. The client then starts empty. Other clients
                                                     are not affected (Kannur-CSB Specification, section 5.3).
Ingress word for a full FIFO                         The word is dropped, with the overflow flag and count.
                                                     Bytes before and after it are kept in order.
``STORE_MAP[c]`` write and a word of client c        A word that meets the full test after the serve edge
                                                     uses the new entry, and an earlier word the old entry,
                                                     under which a client with no segment drops it. Either
                                                     entry may be seen for a word whose last byte is on
                                                     ``in_data`` during the access.
Turn takes the last word of a full FIFO while the    The turn receives the old word. The place is free for the
packer completes a word                              packer only after the turn's read.
Register request during a core reset                 Not acknowledged until the core has left reset. It is then
                                                     served once.
Core reset during a register access                  The access is served once, before or after the reset.
                                                     ``reg_rdata`` holds the value read at its serve edge, and
                                                     a write served before the reset is cleared by it.
Register reset during a register access              The access is served completely or not at all.
                                                     ``reg_ack`` is low from the third ``clk_reg`` edge after
                                                     ``rst_reg_n`` falls until the reset ends.
Ingress or GMP transfer during a core reset          Dropped.
===================================================  ==========================================================
