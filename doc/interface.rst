Pirapora-LDL interface notes
============================

These notes give what is seen at the ports and registers of ``ldl``,
fully enough to verify the block from them. Times are in cycles of the clock
named for each port.

Ports
-----

=========================  ===  =====  ========  ============================
Port                       Dir  Width  Clock     Use
=========================  ===  =====  ========  ============================
clk_core                   in   1                core clock, 0.937 ns
clk_cfg                    in   1                configuration clock, 1.874 ns
rst_core_n                 in   1                core reset, active low
rst_cfg_n                  in   1                configuration reset, active low
s_axis_tdata               in   64     clk_core  ingress data
s_axis_tlast               in   1      clk_core  last beat of a packet
s_axis_tvalid              in   1      clk_core  ingress valid
s_axis_tready              out  1      clk_core  ingress ready
m_axis_tdata               out  64     clk_core  egress data
m_axis_tlast               out  1      clk_core  last beat of a packet
m_axis_tvalid              out  1      clk_core  egress valid
m_axis_tready              in   1      clk_core  egress ready
desc_in_data               in   256    clk_core  descriptor data
desc_in_sideband           in   32     clk_core  descriptor sideband
desc_in_valid              in   1      clk_core  descriptor valid
desc_out_data              out  256    clk_core  descriptor data, two cycles later
desc_out_sideband          out  32     clk_core  descriptor sideband
desc_out_valid             out  1      clk_core  descriptor valid
s_axil_awaddr              in   12     clk_cfg   write address
s_axil_awvalid             in   1      clk_cfg
s_axil_awready             out  1      clk_cfg
s_axil_wdata               in   32     clk_cfg   write data
s_axil_wstrb               in   4      clk_cfg   byte strobes
s_axil_wvalid              in   1      clk_cfg
s_axil_wready              out  1      clk_cfg
s_axil_bresp               out  2      clk_cfg   OKAY, SLVERR or DECERR
s_axil_bvalid              out  1      clk_cfg
s_axil_bready              in   1      clk_cfg
s_axil_araddr              in   12     clk_cfg   read address
s_axil_arvalid             in   1      clk_cfg
s_axil_arready             out  1      clk_cfg
s_axil_rdata               out  32     clk_cfg   read data
s_axil_rresp               out  2      clk_cfg
s_axil_rvalid              out  1      clk_cfg
s_axil_rready              in   1      clk_cfg
irq                        out  1      clk_cfg   interrupt, active high
scan_en                    in   1      both      scan shift enable
scan_in                    in   8      both      scan chain inputs
scan_out                   out  8      both      scan chain outputs
=========================  ===  =====  ========  ============================

The AXI4-Stream ports follow AXI4-Stream: a beat moves on a rising edge
where tvalid and tready are both high, and tvalid, once high, stays high with
stable data until the beat moves. The egress never waits for
``m_axis_tready`` before raising ``m_axis_tvalid``.

Registers
---------

All registers are 32 bits wide at 4-byte aligned addresses, and every
register resets to 0 except ID and LIMITS. Byte strobes are ignored, so every
write is a whole register. A write to an address not listed (an unaligned one
too) answers DECERR, and a read of one returns 0 with DECERR. A write to a
read-only register answers OKAY and changes nothing.

=======  ==========  ====  ==================================================
Offset   Name        Type  Fields
=======  ==========  ====  ==================================================
0x000    ID          RO    0x4C444C01 up to release 1.5, 0x4C444C02 from
                           1.5.1; bits 7:0 are the metal revision
0x004    CTRL        RW    bit 0 START (write 1, reads 0), bit 1 ABORT (write
                           1, reads 0), bit 2 IRQ_EN
0x008    STATUS      RO    bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3
                           CORE_RESET, bit 4 START_ERR, bits 11:8 error code,
                           bits 15:12 START refusal code, bits 19:16 LANES
0x00C    CLEAR       WO    write 1 to bit 1, 2 or 4 clears DONE, ERROR or
                           START_ERR
0x010    JOB_TAG     RW    bits 7:0 job tag
0x014    JOB_COLS    RW    bits 8:0 number of supernodes, 1 to 256
0x018    JOB_LIVE    RW    bits 7:0 largest live set in slots, at most 85
0x01C    JOB_STAGE   RW    bits 8:0 largest staged supernode in beats, at
                           most 256
0x020    COLS_DONE   RO    bits 8:0 egress packets sent in this job
0x024    ERR_COL     RO    bits 7:0 the column being processed at the error
                           (for STAGE_OVERFLOW, the packet being staged)
0x028    LIMITS      RO    bits 7:0 slots (85), bits 24:16 staged beats (256)
=======  ==========  ====  ==================================================

START refusal codes in STATUS bits 15:12: 1 core in reset, 2 busy, 3
JOB_COLS zero or over 256, 4 JOB_LIVE over 85, 5 JOB_STAGE over 256, 6 the tag
of the last stopped job. ``irq`` is IRQ_EN and (DONE or ERROR), registered on
``clk_cfg``. From release 1.5.1 it is IRQ_EN and (DONE or ERROR or
START_ERR): a refused START raises it, and a CLEAR of bit 4 drops it with
START_ERR unless DONE or ERROR still holds it.

A write to CTRL with both START and ABORT set is taken as ABORT. A write of
START that is refused answers SLVERR and changes nothing else. A write to
JOB_TAG, JOB_COLS, JOB_LIVE or JOB_STAGE while BUSY or CORE_RESET answers
SLVERR and is ignored.

Stream formats
--------------

Ingress
~~~~~~~

A job is a start beat followed by JOB_COLS supernode packets. The start beat
is a packet of its own (tlast high). A supernode packet ends with tlast on its
last value beat.

=================  ==========================================================
Beat               Fields
=================  ==========================================================
start              63:48 0x5354, 47:40 job tag, others zero
column header      63:56 0xC0, 55:48 width (3 or 6), 47:40 n (off-diagonal
                   blocks, 0 to 12), 7:0 column index
structure          two structure words, the first in bits 31:0; a word holds
                   31:24 block size (3 or 6) and 7:0 block row; ceil(n/2)
                   beats, an odd last word is zero
block header       63:56 0xB0, 55:48 rows, 47:40 cols, 7:0 block row
block values       column-major; each column is rows values, two a beat
                   (even row in bits 31:0), padded with zero to whole beats
=================  ==========================================================

The column index of the k-th supernode packet of a job is k, counting from
0. The diagonal block comes first (rows = cols = width, its row is the column
index), then the n off-diagonal blocks in the order of their structure words,
each with rows = its size and cols = width. Rows must ascend and lie above
the column index.

Egress
~~~~~~

=================  ==========================================================
Beat               Fields
=================  ==========================================================
header             63:56 0xE0, 55:48 job tag, 47:40 blocks (n + 1), 31:16
                   length in beats after the header, status beat excluded,
                   7:0 column index
block header       as on ingress
block values       as on ingress; the diagonal block holds L_jj below the
                   diagonal, D on it and zero above it
status             63:56 0x5E, 55:48 job tag, 47:40 code, 7:0 column index,
                   tlast high
=================  ==========================================================

Every packet ends with a status beat, which alone carries tlast. Code 0 means
the packet is complete. An error or ABORT ends the stream with one status
beat carrying the error code, which also closes a packet that was cut short,
so a receiver detects a cut packet by its length. After a core reset the
first beat sent is a status beat with code 0xFF, tag 0 and column 0xFF.

Descriptor bus
~~~~~~~~~~~~~~

``desc_out_*`` equals ``desc_in_*`` two ``clk_core`` cycles later. The data
registers load only when valid is set, so ``desc_out_data`` and
``desc_out_sideband`` hold their last valid value while ``desc_out_valid`` is
low.

Requests that meet
------------------

=======================================  ====================================
Case                                     Outcome
=======================================  ====================================
START while BUSY                         SLVERR, code 2; the job goes on
START while the core is in reset         SLVERR, code 1
ABORT while idle                         OKAY, no effect
ABORT during a job                       the job stops with ABORTED; the
                                         egress sends its status beat; the
                                         ingress drops the job's beats after
                                         the next START
Job register write during a job          SLVERR, ignored
Write and read on one clk_cfg cycle      the read returns the value from
                                         before the write
ABORT as a packet completes              ERR_COL is the column being
                                         processed when ABORT is taken, which
                                         can be the column just sent
Core reset while BUSY                    BUSY clears and the job's tag is
                                         recorded as stopped; ERROR is not set
DONE or ERROR set while CLEAR clears it  the event wins; the bit stays set
A target still in flight in a lane       cannot happen: supernode j+1 starts
                                         only after every lane result of j
                                         is written
Error while egress is mid-packet         the packet is cut and the status
                                         beat carries the error code
Core reset during a transfer             the transfer in progress is lost;
                                         the port handshakes fall 2 cycles
                                         after the reset falls
Configuration reset during a job         the job continues; DONE is lost
=======================================  ====================================

Integration rules
-----------------

- Hold ``desc_in_valid`` low while ``rst_core_n`` is asserted and for three
  ``clk_core`` cycles after it is released. The two descriptors in flight when
  a core reset begins are lost. ABORT does not touch the descriptor bus.
- Clear a hung job with ABORT, not with a core reset.
- After an error, ABORT or core reset, the ingress keeps ``s_axis_tready``
  low until the next START is accepted, then drops beats up to the start beat
  whose tag equals JOB_TAG. Give each job a tag different from the stopped
  one's, or START is refused.
- Both clocks must rise together, ``clk_cfg`` on every other ``clk_core``
  edge.
- Hold each reset low for at least its minimum length: 4 ``clk_core``
  cycles for ``rst_core_n`` and 4 ``clk_cfg`` cycles for ``rst_cfg_n``.
- In shift mode hold both resets high.
- Hold ``scan_en`` low outside shift mode. In the netlist it selects every scan
  flop's chain input, so a high ``scan_en`` in functional operation shifts
  all the state of the block.
