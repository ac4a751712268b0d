..
   ===========================================================================
   interface.rst : ports, registers and contention rules
   ===========================================================================

=====================================
Cathode LCT Segment Finder: Interface
=====================================

This document covers release 1.2 (revision 1) and revision 2 (releases 1.3
and 2.0) of ``clct``. Both have the same ports. Revision 2 adds the ``DUP_WINDOW``
register, which sets the windows of the sorter's boundary-duplicate rule, and
has its own ID value (section 3). Text that names no revision holds for both.

1. Top-level ports
==================

The ports of ``clct`` are listed in the following table by interface. Input and
output delays are the specification's budgets, counted from the mean clock
arrival at the registers. Every port is driven by ``sky130_fd_sc_hd__buf_2``
and loaded with 20 fF. Minimum input and output delays are 0 ns.

=====================  =====  ====  =========  =====  ======  ======================================
Port                   Dir    Edge  Clock      In     Out     Function
=====================  =====  ====  =========  =====  ======  ======================================
clk                    in     S                               main clock, 80.16 MHz
rst_n                  in     S     async                     ``clk`` domain reset, active low
strip_charge[959:0]    in     S     clk        5.6            96 strip charges of one beat
strip_beat             in     S     clk        5.6            0 in beat 0, 1 in beat 1
l1a                    in     N     clk        5.0            L1 accept, sampled in beat 0
pclk                   in     N                               APB clock, 20 MHz
presetn                in     N     async                     ``pclk`` domain reset, active low
psel                   in     N     pclk       20             APB select
penable                in     N     pclk       20             APB enable
pwrite                 in     N     pclk       20             APB write
paddr[11:0]            in     N     pclk       20             APB byte address
pwdata[31:0]           in     N     pclk       20             APB write data
prdata[31:0]           out    N     pclk              20      APB read data
pready                 out    N     pclk              20      APB ready
pslverr                out    N     pclk              20      APB error
trig_data[25:0]        out    E     clk               6.2     trigger segment
trig_beat              out    E     clk               6.2     0 with the best, 1 with the second
rdo_data[31:0]         out    E     clk               5.0     readout word
rdo_valid              out    E     clk               5.0     readout word valid
rdo_ready              in     E     clk        5.0            readout sink ready
anode_in[127:0]        in     W     clk        6.8            anode bus from the anode block
anode_out[127:0]       out    E     clk               6.8     anode bus to the serializer
scan_en                in     N     static                    scan shift enable
test_mode              in     N     static                    reset synchronizer bypass
scan_in[20:0]          in     N     clk/pclk   16             scan chain inputs (shift mode)
scan_out[20:0]         out    N     clk/pclk          16      scan chain outputs (shift mode)
=====================  =====  ====  =========  =====  ======  ======================================

Scan chains 0 to 19 are clocked by ``clk`` and chain 20 by ``pclk``.

2. Sector partition ports
=========================

The ports of ``clct_sector`` are listed in the following table. Every input
and output is registered at the partition boundary.

=====================  =====  ====  ==============================================
Port                   Dir    Edge  Function
=====================  =====  ====  ==============================================
clk                    in     S     main clock
rst_n                  in     S     synchronized reset of the top, active low
sec_strip[299:0]       in     S     3 layers by 10 strips of one beat
sec_beat               in     S     beat of ``sec_strip``
sec_threshold[59:0]    in     N     six 10-bit layer thresholds
sec_chi2_cut[7:0]      in     N     chi-square cut
sec_enable             in     N     sector enable
sec_index[1:0]         in     N     sector index, tied at the top
sec_segment[25:0]      out    N     segment, two clocks per BX
sec_scan_en            in     N     scan shift enable
sec_test_mode          in     N     reset synchronizer bypass
sec_scan_in[3:0]       in     N     scan chain inputs
sec_scan_out[3:0]      out    N     scan chain outputs
=====================  =====  ====  ==============================================

3. APB register map
===================

The APB port follows the AMBA APB protocol without ``pprot`` and ``pstrb``.
``paddr[1:0]`` is ignored. Every access that is executed takes at least one
wait state, and a refused access completes in its first access cycle. An
access to an address that is not in the map, a write to a read-only register
and a write of ``L1A_OFFSET`` whose 32-bit value is outside 2 to 511 complete
with ``pslverr`` and change nothing, and a read of an unmapped address returns
0. These are executed, so they take at least one wait state. Bits outside a
register's field read 0 and are ignored on write. The registers are listed in
the following table.

=============  ==========  ======  ============  ===========================================
Address        Name        Access  Reset         Content
=============  ==========  ======  ============  ===========================================
0x000          ID          R       by revision   block identifier, 0xC1C70001 in release 1.2
                                                 and 0xC1C70002 in revision 2
0x004          ENABLE      RW      0xF           bit k enables sector k
0x008          CHI2_CUT    RW      64            bits 7:0, chi-square cut
0x00C          L1A_OFFSET  RW      492           bits 8:0, L1 offset in BX, 2 to 511
0x010          ERR_MASK    RW      0             bits flipped in an injected word
0x014          ERR_SECTOR  RW      0             bits 3:0, sectors whose next word is flipped
0x018          APB_STATUS  R/W1C   0             bit 0 CLK_RESET, ``pclk`` domain
0x01C          DUP_WINDOW  RW      0x00011018    sorter's boundary-duplicate windows, revision 2 only
0x020-0x034    THRESHOLD   RW      16            bits 9:0, threshold of layer (address - 0x20) / 4
0x040          TRUNCATED   R/WC    0             BXs in which a sector set its truncation flag
0x044          CORRECTED   R/WC    0             words read with status corrected
0x048          FAILED      R/WC    0             words read with status uncorrectable
0x04C          DROPPED     R/WC    0             accepts that found the FIFO full or an accept pending
0x400-0x6FC    PEDESTAL    RW      0             bits 9:0, pedestal of strip s of layer L at 0x400 + 4 x (32L + s)
=============  ==========  ======  ============  ===========================================

In release 1.2 the address 0x01C is not in the map. The sorter's rule that
uses ``DUP_WINDOW`` is given in Cathode LCT Segment Finder: Specification,
section 6.2. The fields of the register are given in the following table.

=====  ========  =====  ==============================================
Bits   Field     Reset  Content
=====  ========  =====  ==============================================
5:0    position  24     position window in 1/32 strip, 0 to 63
13:8   slope     16     slope window in 1/32 strip per layer, 0 to 63
16     enable    1      1 drops boundary duplicates, 0 drops none
=====  ========  =====  ==============================================

``prdata`` is 0 in every cycle except the one in which ``pready`` completes a
read, so a write or a refused access returns 0 on ``prdata``.

The counters are 16 bits wide and saturate at 0xFFFF. A write of any value to
a counter (R/WC) clears it. A bit of ``ERR_SECTOR`` clears itself when the
next word of that sector has been written with ``ERR_MASK`` XORed into it.
``APB_STATUS`` is served on the ``pclk`` side without the handshake, so it
answers also while the ``clk`` domain is in reset. Writing 1 to ``CLK_RESET``
clears it. Since the ``clk`` domain is reset at power-up, ``CLK_RESET`` reads
1 after power-up when ``presetn`` is released at most 60 ns after ``rst_n``,
and 0 when it is released more than 125 ns after it. The event field of the readout words counts every accept
sampled since reset from 0, including dropped accepts and those that reach
back before the reset.

4. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

============================================  ==============================================================
Case                                          Outcome
============================================  ==============================================================
SRAM write and L1 read in one cycle           never the same address, since ``l1a_offset`` is at least 2
APB write and use of that configuration       the new value is used from one ``clk`` edge on; a BX can see
                                              the old value in beat 0 and the new one in beat 1
APB write of ``DUP_WINDOW`` and a BX          the BX is sorted wholly with the windows held in its cycle 18, the
                                              first cycle in which its sector segments reach the sorter
                                              (Cathode LCT Segment Finder: Specification, sections 4 and 6.2)
APB write of ``ERR_SECTOR`` and a SRAM write  a word written in the same clock as the register write is not
                                              flipped; the next one is
Counter increment and APB clear               the clear wins; the increment of that cycle is lost
L1 accept and full FIFO                       the accept is counted as dropped and pending, and its event is
                                              sent as four "no data" words when there is room
L1 accept while accepts are pending           the accept is pending too, so events stay in accept order
Two L1 accepts in one BX                      impossible: ``l1a`` is sampled once per BX
L1 accept and reset                           ignored while the ``clk`` domain is in reset
L1 accept reaching before the reset           four "no data" words, not decoded, so CORRECTED and FAILED do not change
``rst_n`` during an APB access                completes with ``pslverr`` and is never executed later, or, if it
                                              was executed before the reset, completes normally; CLK_RESET set
``presetn`` during an APB access              executed once or not at all; the master abandons it
APB access in the first cycle after a reset   held with ``pready`` low until the handshake is idle
============================================  ==============================================================

5. Reset of one domain at the ports
===================================

The effect of each reset on every port group is given in the following table.

==================  =======================================  =======================================
Ports               ``rst_n`` asserted                       ``presetn`` asserted
==================  =======================================  =======================================
strip inputs, l1a   ignored                                  processed
trig_data/beat      0                                        running
rdo_data/valid      0; FIFO and pending accepts cleared      running
rdo_ready           ignored                                  taken
APB outputs         accesses end with ``pslverr``            0
anode_out           3-clock pass-through continues           3-clock pass-through continues
configuration       reset to defaults                        kept
==================  =======================================  =======================================

The configuration row includes ``DUP_WINDOW`` in revision 2.
