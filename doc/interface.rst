Stixel engine interface
=======================

This document gives everything that is seen at the ports and registers of
``stixel``, fully enough to verify the block from. The function that turns a
frame into result words is in the Stixel engine specification, section
Function. All handshakes are AXI4-Stream or AXI4-Lite: a transfer takes place
at a rising clock edge where valid and ready are both high, and a source holds
its payload and valid until the transfer.

The document describes release 2.1, which is revision 2 of the block.
Revision 1 (release 1.0) differs from it in bits 23 to 17 of the result word
and in the value of the ``ID`` register. Releases 1.0 and 2.0 also differ in
how the reader chooses between two held starts and in ``res_tvalid`` during a
core reset, as the release notes of 2.1 give.

Ports
-----

===================  =====  ==========  ===========  ===========================================
Port                 Dir    Width       Clock        Meaning
===================  =====  ==========  ===========  ===========================================
``clk``              in     1                        Core clock, 891 MHz
``reg_phase``        in     1           ``clk``      High in the core cycle that ends at a
                                                     register-clock rising edge
``rst_n``            in     1           ``clk``      Core reset, synchronous, active low
``reg_rst_n``        in     1           ``reg_clk``  Register reset, synchronous, active low
``disp_tdata``       in     256         ``clk``      32 disparity pixels of 8 bits
``disp_tvalid``      in     1           ``clk``
``disp_tready``      out    1           ``clk``
``disp_tlast``       in     1           ``clk``      Set on beat 127 of every column
``disp_tuser``       in     8           ``clk``      Bit 0: start of frame, on beat 0 of column
                                                     0 only. Bits 7 to 1: frame number, read
                                                     when bit 0 is set
``foot_data``        in     32          ``clk``      Foot word
``foot_valid``       in     1           ``clk``
``foot_ready``       out    1           ``clk``
``res_tdata``        out    32          ``clk``      Result word
``res_tvalid``       out    1           ``clk``
``res_tready``       in     1           ``clk``
``res_tlast``        out    1           ``clk``      Set on the word of column 0
``axil_awaddr``      in     8           ``reg_clk``
``axil_awvalid``     in     1           ``reg_clk``
``axil_awready``     out    1           ``reg_clk``
``axil_wdata``       in     32          ``reg_clk``
``axil_wstrb``       in     4           ``reg_clk``
``axil_wvalid``      in     1           ``reg_clk``
``axil_wready``      out    1           ``reg_clk``
``axil_bresp``       out    2           ``reg_clk``  Always OKAY (0)
``axil_bvalid``      out    1           ``reg_clk``
``axil_bready``      in     1           ``reg_clk``
``axil_araddr``      in     8           ``reg_clk``
``axil_arvalid``     in     1           ``reg_clk``
``axil_arready``     out    1           ``reg_clk``
``axil_rdata``       out    32          ``reg_clk``
``axil_rresp``       out    2           ``reg_clk``  Always OKAY (0)
``axil_rvalid``      out    1           ``reg_clk``
``axil_rready``      in     1           ``reg_clk``
``scan_en``          in     1           ``clk``      Scan shift enable, 0 in functional mode
``scan_in``          in     16          ``clk``      Scan chain inputs
``scan_out``         out    16          ``clk``      Scan chain outputs, low until scan is
                                                     inserted
===================  =====  ==========  ===========  ===========================================

The AXI4-Lite master runs on the register clock, which the ECU derives from
the same core clock and the same phase as ``reg_phase``. The block has no
``axil_awprot`` or ``axil_arprot``.

Words
-----

Foot word (``foot_data``):

======  ===============================================================
Bits    Field
======  ===============================================================
7:0     Foot bin ``f``, 0 to 255
15:8    Foot disparity ``D``, 0 meaning none
24:16   Column index ``u``, 0 to 479
31:25   Frame number ``n``, modulo 128, in the foot word of column 0.
        Reserved in the foot words of columns 1 to 479
======  ===============================================================

The block reads the frame number of the column 0 foot word only. Neither
revision checks bits 31 to 25 of the other foot words, and a foot word of
column 1 to 479 with another number there is accepted as usual.

Result word (``res_tdata``):

======  ======================  ============================================
Bits    Revision 1              Revision 2
======  ======================  ============================================
7:0     Top bin of the column   Top bin of the column
16:8    Column index ``u``      Column index ``u``
23:17   Zero                    Frame number ``n`` of the frame
31:24   Zero                    Zero
======  ======================  ============================================

In revision 2 every result word of a frame, the word of column 0 with
``res_tlast`` included, carries bits 31 to 25 of that frame's column 0 foot
word, which are also ``disp_tuser[7:1]`` of the frame's first beat. Bits 23
to 17 are registered with the rest of the word. The number cannot change
while a word is held, because the next frame's column 0 foot word is not
accepted before the frame's last result word has been sent (section
Streams).

Disparity beat: pixel ``p = 4*r + c`` is ``disp_tdata[8*p +: 8]``, with row
``r`` (0 to 7) counted upward and column ``c`` (0 to 3) from the left. Beat
``k`` of a column holds bin ``2k`` in bits 127 to 0 and bin ``2k + 1`` in bits
255 to 128.

Streams
-------

A frame is 480 foot words and 480 columns of 128 beats, sent in column order.
The beat streams and the foot stream are independent handshakes, and the
block orders them: the beats of column ``u`` are accepted only after the foot
word of column ``u``, and the foot word of column ``u + 1`` only after the last
beat of column ``u``. A source may present a foot word early. It then waits.

The foot word of column 0 is accepted only when the core is idle: the previous
frame's last result word has been sent, no pass runs and no column is queued.
After the foot word of column 479 is accepted, ``foot_ready`` stays low until
the frame's last result word has been sent. The first beat of a frame waits
for the foot word of column 0 in the same way as any other beat, with one
exception: while the block resynchronizes it takes and holds the first beat
of the next frame before that frame's foot word (see the specification,
section Framing and resynchronization).

With both sources running without gaps and ``res_tready`` high, a column is
accepted at least every 160 cycles, a frame's last result word leaves within
80,000 cycles of its first beat, and result words of a frame leave at most 4
cycles apart. Result words leave in trace-back order, column 479 first.
``res_tvalid`` may be low between the words of a frame. While ``res_tready``
is low the word is held, and the trace-back waits.

Framing errors and resynchronization are given in the specification, section
Framing and resynchronization. A frame that is abandoned produces no result
words. A frame that the block processes after it is processed exactly as if it
had come alone after a reset, apart from the configuration registers, which
are copied afresh at its column 0 foot word. After a mismatch caused by one
stray start, every complete frame that follows is processed, except the next
frame when the stray carries that frame's number. The specification gives
what other errors can cost, such as a link that leaves out whole frames.

The block finds a mismatch in the cycle after it takes the foot word or beat
that causes it, with one exception: beat 0 of a column is checked no earlier
than the fourth cycle after its foot word is taken, or the third after the
frame starts for a frame started by resynchronization, because the column's
tolerances are derived first. From the next cycle until the next frame starts,
``foot_ready`` is high in every cycle in which the block holds no foot word,
and ``disp_tready`` in every cycle in which it holds no start, whether or not
the core has stopped the abandoned frame yet. A foot word or beat that is not a
start is dropped in the cycle after it is taken, so the block drops at most one
foot word every second cycle and one beat every cycle. A start is held from the
cycle after it is taken. The next frame starts in the first cycle in which both
starts are held and their frame numbers agree, but not before the fourth cycle
after the one that found the mismatch, and by then the core is always idle. Of
two held starts whose frame numbers differ, the block drops one by the
specification's rule, which goes by the columns each link has passed and then
by number. It drops it in the first cycle in which both are held, whether or
not the fourth cycle after the mismatch has come, and that link takes its next
word or beat from the following cycle. ``disp_tready`` rises again in the third
cycle after the frame starts. So when the block holds no other word and both
starts are offered in time, the column 0 foot word is taken in the first cycle
after the one that found the mismatch, the frame starts in the fourth and its
second beat is taken in the seventh. A core reset acts in the same way, with
the first core cycle after ``rst_n`` rises in place of the cycle that found the
mismatch.

Registers
---------

Addresses are byte addresses of 32-bit registers. A write to a read-only
register or to an unused address does nothing, and a read of an unused
address returns 0. Both get an OKAY response. ``axil_wstrb`` selects the bytes
that a write changes. Address bits 1 and 0 are ignored.

=========  ================  ======  ===========================================
Address    Name              Access  Reset value
=========  ================  ======  ===========================================
``0x00``   ``ID``            RO      ``0x53545801`` in revision 1,
                                     ``0x53545802`` in revision 2
``0x04``   ``TOL``           RW      ``0x00000208``
``0x08``   ``DCOST``         RW      ``0x00000002``
``0x0C``   ``PEN``           RW      ``0x00440040``
``0x10``   ``STATUS``        RW1C    ``0x00000000``
``0x14``   ``RESYNC_COUNT``  RO      ``0x00000000``
``0x18``   ``FRAME_COUNT``   RO      ``0x00000000``
``0x1C``   ``BAND``          RO      the package parameter ``BAND``
=========  ================  ======  ===========================================

Fields (bits not listed read 0 and ignore writes):

==================  ======  ====================  ======================================================
Register            Bits    Field                 Meaning
==================  ======  ====================  ======================================================
``TOL``             7:0     ``tol_gain``          Tolerance step per unit of ``D``, in 1/256 (default 8)
``TOL``             15:8    ``tol_offset``        Tolerance offset (default 2)
``DCOST``           3:0     ``dc_above_weight``   Weight of the votes in the window above (default 2)
``PEN``             7:0     ``pen_slope``         Penalty per bin of jump (default 64)
``PEN``             19:8    ``pen_limit``         Truncation of the penalty (default 1,024)
``PEN``             23:20   ``pen_min_weight``    Least weight after a step in ``D`` (default 4)
``STATUS``          0       ``frame_done``        Set when a frame's last result word is sent
``STATUS``          1       ``resync``            Set on each framing mismatch
``STATUS``          2       ``busy``              RO: a frame is in progress or a column is queued
``RESYNC_COUNT``    15:0    ``count``             Mismatches since the register reset, saturating
                                                  at 65,535
``FRAME_COUNT``     15:0    ``count``             Frames completed since the register reset, wrapping
``BAND``            3:0     ``band``              The band half-width ``B``
==================  ======  ====================  ======================================================

The slave performs a write at the register-clock edge at which it holds both
AW and W, and raises ``axil_bvalid`` from that edge. It takes AR when offered
unless read data is unread, and raises ``axil_rvalid`` from the edge that takes
AR, with the register values held before that edge.

The core copies ``TOL``, ``DCOST`` and ``PEN`` when it accepts the foot word of
column 0, and uses the copy for the whole frame. The copy resets to these
default values with ``rst_n``. ``busy`` is sampled from the core at the
register clock edge where the read is taken, and may read either value within
two core cycles of a frame's start and of its last result word.

Requests that meet
------------------

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
AXI4-Lite read and write of one register         The read returns the value before the write
accepted at one register-clock edge
AW and W presented at different edges            The slave takes each when offered and performs
                                                 the write when it holds both
A new write while a write response is unread     AW and W are not accepted until ``axil_bready``
                                                 has taken the response
A new read while read data is unread             AR is not accepted until ``axil_rready`` has
                                                 taken the data
Software clear (write 1) and hardware set of     The bit stays set, so the event is not lost
one ``STATUS`` bit at one edge
Mismatch while ``RESYNC_COUNT`` is 65,535        The count stays 65,535
Configuration write in mid-frame                 No effect on the running frame. The next frame
                                                 uses the new value
Configuration write during a trace-back, or      The frame of that foot word uses the value
before the foot word of column 0                 held at the edge where the foot word is
                                                 accepted
``rst_n`` alone, in mid-transfer                 Both core ready outputs are low while
                                                 ``rst_n`` is low and in the cycle after.
                                                 ``res_tvalid`` is low from the second cycle
                                                 with ``rst_n`` low to the first cycle after
                                                 ``rst_n`` rises. In the first cycle with
                                                 ``rst_n`` low it follows the trace-back, and
                                                 a word taken at the end of that cycle counts
                                                 as sent. A frame whose last word has not left
                                                 is lost. It sends no further words and no
                                                 ``res_tlast``, so the words that it has sent
                                                 are followed by the next frame's words in the
                                                 same packet. The
                                                 reader resynchronizes as after a mismatch,
                                                 and the configuration copy returns to the
                                                 defaults. Registers keep their values. If
                                                 the word taken at the end of the first cycle
                                                 with ``rst_n`` low is a frame's last, the
                                                 consumer has the whole frame, but the frame
                                                 is counted only if ``reg_phase`` is high in
                                                 the second cycle, because the reset cuts its
                                                 event to that cycle. A mismatch found in the
                                                 first cycle with ``rst_n`` low is counted by
                                                 the same rule. No other event is counted
``reg_rst_n`` alone, in mid-transfer             AXI4-Lite ready and valid outputs are low
                                                 while ``reg_rst_n`` is low, a half-done access
                                                 is dropped and gets no response, and every
                                                 register returns to its reset value. The core
                                                 and the running frame are unaffected, and its
                                                 configuration copy is kept
An access in the first register cycle after      It is accepted and performed normally
``reg_rst_n`` rises
A transfer in the first core cycle after         Not accepted: ready is still low. A transfer
``rst_n`` rises                                  in the second cycle is accepted
Foot word before the column's beats              It waits at the port, with ``foot_ready``
                                                 low, until the previous column's last beat
                                                 has been accepted
Beats before the column's foot word              They wait: ``disp_tready`` is low
Back-pressure on the result stream               The word is held and the trace-back stops. The
                                                 next frame's column 0 foot word waits until the
                                                 last result word is sent
Next frame's foot word and beats during the      Both wait until the trace-back has ended
trace-back
===============================================  ===============================================

Events
------

``STATUS.frame_done`` and ``FRAME_COUNT`` count a frame when its last result
word is sent. ``STATUS.resync`` and ``RESYNC_COUNT`` count each framing
mismatch once. A core reset is not a mismatch. The core hands each event to
the register file as a pulse two core cycles long, so one register-clock edge
takes it whatever the phase of ``reg_phase``. The event lands at the first
register-clock edge after the core edge that takes the frame's last result
word, or after the end of the cycle that found the mismatch.
