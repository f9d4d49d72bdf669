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

All registers are 32 bits wide at 4-byte aligned addresses. Reserved bits
read 0 and writes to them are ignored. Byte strobes are ignored, so every
write is a whole register. A write to an address not listed (an unaligned one
too) answers DECERR, and a read of one returns 0 with DECERR. A write to a
read-only register answers OKAY and changes nothing.

A configuration reset sets every register to 0 except ID, LIMITS, STATUS bits
19:16 and the two registers that the core holds. STATUS bits 19:16 always
read LANES, so STATUS reads 0x00020000 after reset at LANES 2 once CORE_RESET
is 0. COLS_DONE and ERR_COL are held in the core: a core reset and an
accepted START set them to 0, and a configuration reset alone leaves them as
they are.

=======  ==========  ====  ==================================================
Offset   Name        Type  Fields
=======  ==========  ====  ==================================================
0x000    ID          RO    0x4C444C01 up to release 1.5, 0x4C444C02 in
                           1.5.1, 0x4C444C03 from 1.6; bits 7:0 are the
                           revision
0x004    CTRL        RW    bit 0 START (write 1, reads 0), bit 1 ABORT (write
                           1, reads 0), bit 2 IRQ_EN
0x008    STATUS      RO    bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3
                           CORE_RESET, bit 4 START_ERR, bits 11:8 error code,
                           bits 15:12 START refusal code, bits 19:16 LANES
0x00C    CLEAR       WO    write 1 to bit 1, 2 or 4 clears DONE, ERROR with
                           the error code, or START_ERR with the refusal
                           code
0x010    JOB_TAG     RW    bits 7:0 job tag
0x014    JOB_COLS    RW    bits 8:0 number of supernodes, 1 to 256
0x018    JOB_LIVE    RW    bits 7:0 largest live set in slots, at most 85
0x01C    JOB_STAGE   RW    bits 8:0 largest staged supernode in beats, at
                           most 256
0x020    COLS_DONE   RO    bits 8:0 packets of this job whose own status
                           beat was sent with code 0
0x024    ERR_COL     RO    bits 7:0 the column being processed at the error
                           (for STAGE_OVERFLOW, the packet being staged)
0x028    LIMITS      RO    bits 7:0 slots (85), bits 24:16 staged beats (256)
=======  ==========  ====  ==================================================

START refusal codes in STATUS bits 15:12: 1 core in reset, 2 busy, 3
JOB_COLS zero or over 256, 4 JOB_LIVE over 85, 5 JOB_STAGE over 256, 6
JOB_TAG recorded as the tag of a stopped job (see Integration rules). Where
several causes apply, STATUS shows the lowest code, and each refused START
writes its own code. ``irq`` is IRQ_EN and (DONE or ERROR), registered on
``clk_cfg``. From release 1.5.1 it is IRQ_EN and (DONE or ERROR or
START_ERR): a refused START raises it, and a CLEAR of bit 4 drops it with
START_ERR unless DONE or ERROR still holds it.

A write to CTRL with both START and ABORT set is taken as ABORT. A write of
START that is refused answers SLVERR and changes nothing else. An accepted
START sets BUSY when it is answered OKAY and clears none of DONE, ERROR and
START_ERR, so clear them before START. A write to JOB_TAG, JOB_COLS, JOB_LIVE
or JOB_STAGE while BUSY or CORE_RESET answers SLVERR and is ignored.

When the core takes a stop, BUSY clears and ERROR is set with its code, which
can be before the stop's status beat leaves the egress. The table gives when
STATUS and ``irq`` follow an event at the ports. A flag set at a ``clk_cfg``
edge is returned by a read whose address is accepted at a later edge. The
bounds follow from the RTL and were measured in an RTL simulation at 937 ps
on both phases of ``clk_cfg``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Event
     - STATUS
     - ``irq``, with IRQ_EN set
   * - A job's last egress beat moves
     - DONE set and BUSY clear at the second ``clk_cfg`` edge after it
     - rises at the third ``clk_cfg`` edge after it
   * - A stop's status beat is first offered
     - ERROR and its code set and BUSY clear at that ``clk_core`` edge or
       the one before
     - rises at the next ``clk_cfg`` edge after ERROR is set
   * - ``rst_core_n`` is asserted
     - CORE_RESET set and BUSY clear by the second ``clk_cfg`` edge after it
     - unchanged

Stream formats
--------------

Ingress
~~~~~~~

A job is a start beat followed by JOB_COLS supernode packets. The start beat
is a packet of its own, sent with tlast high, although the ingress ignores
its tlast. A supernode packet ends with tlast on its last value beat.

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

Every packet ends with a status beat, which alone carries tlast. A packet is
complete only when its own status beat carries code 0. A stop ends the stream
with one status beat that carries the stop's code and ERR_COL as its column
index. An error stop first sends every packet that precedes the error whole.
ABORT can cut the packet being sent, and its status beat then closes that
packet, so a receiver detects a cut packet by its length. After a packet's
last data beat, ABORT puts its status beat in place of the packet's own, so
that packet has its full length and is not complete. After a core reset
the first beat sent is a status beat with code 0xFF, tag 0 and column 0xFF.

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
ABORT during a job                       the job stops with ABORTED and the
                                         packet being sent can be cut. With
                                         ``m_axis_tready`` high the status
                                         beat is offered 4 ``clk_core``
                                         cycles after the write response is
                                         raised. The job's remaining beats
                                         are dropped by the next job's
                                         search for its start beat.
ABORT after a packet's last data beat    the ABORTED status beat takes the
                                         place of the packet's own, so the
                                         packet has its full length and is
                                         not complete
ABORT as a packet completes              ERR_COL is the column being
                                         processed when ABORT is taken, which
                                         can be the column just sent
ABORT while an error stop waits          the stop is taken at once with the
                                         error's code and column, and the
                                         packet being sent can be cut
Job register write during a job          SLVERR, ignored
Write and read on one clk_cfg cycle      the read returns the value from
                                         before the write
Core reset while BUSY                    BUSY clears and the job's tag is
                                         recorded as stopped; ERROR is not set
Core reset just after a job's last beat  a core reset asserted within 2
                                         ``clk_core`` cycles after the job's
                                         last egress beat can find the job
                                         still BUSY. The job is then
                                         recorded as stopped and DONE is not
                                         set.
DONE or ERROR set while CLEAR clears it  the event wins; the bit stays set
A target still in flight in a lane       cannot happen: supernode j+1 starts
                                         only after every lane result of j
                                         is written
Error while egress is mid-packet         the packets that precede the error
                                         are sent whole, then the stop's
                                         status beat. Only ABORT and a core
                                         reset cut a packet.
Core reset during a transfer             the transfer in progress is lost;
                                         the port handshakes fall 2 cycles
                                         after the reset falls
Configuration reset during a job         the job continues, but its DONE or
                                         ERROR is lost and its tag is not
                                         recorded if it stops
=======================================  ====================================

Integration rules
-----------------

- Hold ``desc_in_valid`` low while ``rst_core_n`` is asserted and for three
  ``clk_core`` cycles after it is released. The two descriptors in flight
  when a core reset begins still come out, because ``desc_out_valid`` falls
  two ``clk_core`` cycles after ``rst_core_n`` falls, so do not send them
  again. ABORT does not touch the descriptor bus.
- Clear a hung job with ABORT, not with a core reset.
- The ingress keeps its place in the input stream through every stop. A
  beat stands at a packet boundary if it is the first beat taken after both
  resets, if the beat taken before it had tlast high, or if the beat taken
  before it stood at a boundary and had 0x5354 in bits 63:48 (a start beat
  is a packet of its own whatever its tlast). Every beat that the ingress
  handshakes counts, dropped or staged. An error, ABORT or core reset alone
  leaves the place as it is, and a reset of both domains together sets it to
  a boundary.
- ``s_axis_tready`` stays low after a job ends or stops until the next START
  is accepted. The ingress then takes as the job's start beat the first beat
  at a packet boundary with 0x5354 in bits 63:48 and JOB_TAG in bits 47:40
  (other bits and tlast ignored), and drops every beat before it. A beat
  inside a packet is never taken as a start beat, so the remaining beats of
  a stopped job, and the whole stream of a job stopped before its start beat
  was taken, are dropped by the next job's search.
- START is refused with code 6 when JOB_TAG equals the tag of the last job
  stopped by an error, ABORT or core reset, or the tag of any job stopped
  since the ingress last took a start beat. The last stopped tag is replaced
  at the next stop. The other tags are forgotten when the ingress takes a
  start beat, since every beat queued before it has then gone by. A
  configuration reset clears both records. With several stopped streams
  waiting, each of their tags is refused until a later job's start beat is
  taken. After a configuration reset, or after both resets, while stopped
  streams still wait, give the next job a tag that none of them used. After
  both resets the ingress takes the next beat as standing at a boundary, so
  restart the stream source with the block.
- Both clocks must rise together at the pins, ``clk_cfg`` on every other
  ``clk_core`` edge. Each clock pin is the input of one BUFx4, so drive both
  from drivers of one size that switch together.
- Hold each reset low for at least its minimum length: 4 ``clk_core``
  cycles for ``rst_core_n`` and 4 ``clk_cfg`` cycles for ``rst_cfg_n``.
- In shift mode hold both resets high.
- Hold ``scan_en`` low outside shift mode. In the netlist it selects every scan
  flop's chain input, so a high ``scan_en`` in functional operation shifts
  all the state of the block.
