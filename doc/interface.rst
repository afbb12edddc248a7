Interface
=========

CHOSHI-RFD (``rfd_top``) takes alignment records in the BAM binary layout
on up to eight ingest links and hands them out again as eight field streams
per lane on eight drain ports. This page gives every port and register of
``rfd_top`` and of the hardened lane ``rfd_lane``, with the outcome of every
case in which two requests meet on one resource. A testbench can be written
from it alone.

All times are in cycles of ``core_clk`` (1.0 ns) unless a port is on
``ctl_clk`` (2.0 ns). ``ctl_clk`` is ``core_clk`` divided by two, and each of
its rising edges coincides with a rising edge of ``core_clk``. Every input is
sampled on a rising edge of its clock and every output changes just after one.

Top-level ports
---------------

``LANES`` is a parameter of ``rfd_top`` (6 in this release, see the
specification, Lane count), and ``ID`` reads it back. Ingest links ``ing<l>``
exist for l = 0 to 7 and drain ports ``drn<p>`` for p = 0 to 7.
An ingest link at or above ``LANES`` holds its ready output low and ignores
its inputs.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz, entering at the middle of the east edge
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``core_clk``
   * - ``ctl_clk``
     - in
     - 1
     - Control clock, 500 MHz, rising edges aligned with ``core_clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - Control reset, active low, synchronous to ``ctl_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; hold at 0 in functional and MBIST mode
   * - ``scan_in``
     - in
     - 8 x ``LANES`` + 8
     - Scan chain inputs, left open in the RTL and stitched in the flow
   * - ``scan_out``
     - out
     - 8 x ``LANES`` + 8
     - Scan chain outputs, tied to 0 in the RTL and stitched in the flow

.. list-table:: Ingest link ``ing<l>``, west edge, on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ing<l>_valid``
     - in
     - 1
     - A beat is offered
   * - ``ing<l>_ready``
     - out
     - 1
     - The lane takes the beat; driven from a register
   * - ``ing<l>_data``
     - in
     - 128
     - 16 bytes of the record stream; byte i of the beat is bits 8i+7 to 8i
   * - ``ing<l>_bytes``
     - in
     - 5
     - Number of valid bytes (1 to 16), read only on the last beat of a
       batch; every other beat carries 16 bytes
   * - ``ing<l>_last``
     - in
     - 1
     - Last beat of a batch

A beat is transferred at a rising edge where ``ing<l>_valid`` and
``ing<l>_ready`` are both high. Once ``ing<l>_valid`` is high it must stay
high, with the same data, until the beat is transferred. A batch is a
sequence of whole records, and its last beat carries ``ing<l>_last``. The
valid bytes of the last beat are bytes 0 to ``ing<l>_bytes`` - 1.

The lane walks a beat once it has taken the next beat of the batch, or when
the beat is the last of its batch, so the words of the most recent beat
become readable only then. A disabled lane keeps that beat until it is
enabled again and takes the next one. The next batch may follow its last
beat at once, and the lane takes it while the batch ends.

.. list-table:: Drain port ``drn<p>``, east edge, on ``core_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``drn<p>_req_valid``
     - in
     - 1
     - A read request
   * - ``drn<p>_req_stream``
     - in
     - 3
     - The field stream to read (table below)
   * - ``drn<p>_req_ready``
     - out
     - 1
     - The port takes the request; driven from a register
   * - ``drn<p>_rsp_valid``
     - out
     - 1
     - The response carries a word or a batch end
   * - ``drn<p>_rsp_data``
     - out
     - 128
     - 16 bytes of the stream; byte i is bits 8i+7 to 8i
   * - ``drn<p>_rsp_count``
     - out
     - 5
     - Number of valid bytes in the word (0 to 16)
   * - ``drn<p>_rsp_last``
     - out
     - 1
     - The word is the last of its batch in this stream
   * - ``drn<p>_rsp_error``
     - out
     - 1
     - With ``rsp_last``, the batch held a malformed record; low in every
       other cycle
   * - ``drn<p>_avail``
     - out
     - 8
     - Bit s is high while stream s of the port's lane holds a word or a
       batch end that has not been requested

.. list-table:: AXI4-Lite slave, south edge, on ``ctl_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - Write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - Write response (``OKAY`` 0 or ``SLVERR`` 2)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - Read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data (``OKAY`` 0 or ``SLVERR`` 2)

The slave handles one write and one read at a time, and the write and read
channels work independently. It raises ``axi_awready`` and ``axi_wready``
together for one cycle, in the cycle after one in which ``axi_awvalid`` and
``axi_wvalid`` are both high and the previous write response has been
accepted. A response accepted at an edge lets the next ready pulse rise just
after the following edge at the earliest. The address and the data are
therefore always taken in the same cycle, whether you raise the two valid
inputs together or one after the other. It raises ``axi_arready`` for one
cycle, in the cycle after one in which ``axi_arvalid`` is high and no read
data is waiting, and read data accepted at an edge likewise lets the next
``axi_arready`` pulse rise just after the following edge at the earliest.
``axi_rvalid`` rises just after the edge that takes the read address.
``axi_bvalid`` rises just after the edge that takes the write, or one
``ctl_clk`` cycle later for a write to ``LANE_EN``, ``DRAIN_MAP``,
``LANE_ERR`` or ``MBIST_CTRL`` that gets ``OKAY``. Byte lanes whose
``axi_wstrb`` bit is low are not written. In ``LANE_EN`` and ``DRAIN_MAP``
they keep the value of the last write, even one that has not yet taken
effect. Addresses are byte addresses of 32-bit registers, and the two low
bits are ignored.

Field streams
-------------

Every record is split into eight field streams. Numbers in a stream are
little-endian, as in the record.

.. list-table::
   :header-rows: 1

   * - Stream
     - Name
     - Bytes per record
     - Contents
   * - 0
     - FIXED
     - 20
     - ``block_size``, ``refID``, ``l_read_name``, ``mapq``, ``bin``,
       ``n_cigar_op``, ``flag``, ``l_seq``, as they stand in the record
       (record bytes 0 to 7, then 12 to 23)
   * - 1
     - POS
     - 1 to 5
     - Varint of the zigzag of ``pos`` minus the history entry
   * - 2
     - MATE
     - 9 to 13
     - ``next_refID`` (4 bytes), varint of the zigzag of ``next_pos`` minus
       ``pos``, ``tlen`` (4 bytes)
   * - 3
     - NAME
     - ``l_read_name``
     - Read name with its NUL
   * - 4
     - CIGAR
     - 4 x ``n_cigar_op``
     - CIGAR operations
   * - 5
     - SEQ
     - (``l_seq`` + 1) / 2
     - Packed bases
   * - 6
     - QUAL
     - ``l_seq``
     - Base qualities
   * - 7
     - TAGS
     - the rest of the record
     - Auxiliary tags, unchanged

Differences are taken modulo 2\ :sup:`32` and read as signed 32-bit numbers
d. The zigzag of d is (d << 1) xor (d >> 31), an unsigned 32-bit number, and
its varint holds 7 bits a byte, least significant first, with bit 7 set on
every byte but the last.

The history is a table of 256 positions per lane, indexed by ``refID``
modulo 256 (the low byte of ``refID``). An entry that has not been written
since reset, since the last MBIST run or since the last batch that ended
with ``rsp_error`` reads as 0. A record writes its
``pos`` to the entry of its ``refID``, after its POS bytes are formed, when
its bytes 0 to 23 lie in the batch, its ``block_size`` is at least 32, and
no earlier record of the batch had a ``block_size`` under 32 or sections
longer than the record. It does so even when a later part of the record, or
a tag, turns out to be malformed. ``block_size`` and ``l_seq`` are read as
unsigned numbers.

The lane checks the record as it goes. A record is malformed when its
``block_size`` is under 32, when ``l_read_name`` + 4 x ``n_cigar_op`` +
(``l_seq`` + 1) / 2 + ``l_seq`` exceeds ``block_size`` - 32, when a tag has a
type other than ``AcCsSiIfZHB``, when a ``B`` tag has a subtype other than
``cCsSiIf``, when a tag or its value runs past the end of the record, or when
``ing<l>_last`` comes before the end of the record. Lengths are compared in
at least 34 bits, so a ``B`` count near 2\ :sup:`32` is caught. A malformed
record raises the lane's error bit in ``LANE_ERR``, before the first batch end
of its batch leaves the drain port. The streams then hold the records before
it intact. What they hold of the malformed record and of the
rest of its batch is unspecified, because the lane drops record bytes from
the fault up to the end of the batch while the fixed fields of later records
can already have been taken. The batch
still ends in every stream as described below, and each of its eight batch
ends carries ``rsp_error`` high. The next batch starts at a record start.

After a batch that ends with ``rsp_error`` high, the history reads as 0 for
every ``refID``, as after reset, until each entry is written again. Clear
your decoder's own history when you see the flag, and you stay in step with
the lane whatever the flagged batch held.

Batch ends
~~~~~~~~~~

When the last beat of a batch has been processed, every stream of the lane
ends its batch. A stream with bytes not yet in a full word gets a last word
with those bytes (``rsp_count`` 1 to 15, ``rsp_last`` 1). A stream with no
such bytes, including one that received nothing in the batch, gets a
zero-byte batch end (``rsp_count`` 0, ``rsp_last`` 1, ``rsp_data`` 0). A full
word always has ``rsp_count`` 16 and ``rsp_last`` 0. Every batch end carries
``rsp_error``, high when the batch held a malformed record. Bytes of a word at and
above its count read as zero.

Each stream holds up to 128 words and up to four batch ends that have not
been read. A stream that holds 128 words, or four batch ends, takes nothing
more until you read it, and the lane stops taking beats soon after. From the
edge that takes the last beat of a batch whose batch end is a stream's
fourth unread one, the lane takes at most the beats of the next batch and
12 more, and holds them inside until a batch end of that stream is read. It
stops sooner when the next batch fills a stream.

Drain requests
~~~~~~~~~~~~~~

Port p serves the lane that its field of ``DRAIN_MAP`` names, or no lane. A
port with no lane holds ``drn<p>_req_ready`` and ``drn<p>_avail`` low. A
request is taken at a rising edge where ``drn<p>_req_valid`` and
``drn<p>_req_ready`` are both high. The port takes one request a cycle, and
every request taken has exactly one response cycle. It begins just after
the sixth rising edge that follows the edge that took the request, and
``drn<p>_rsp_valid`` is high in it for one cycle. A request for a stream that
holds nothing to read at that point leaves ``drn<p>_rsp_valid`` low in its
response cycle, and the stream is unchanged. Responses leave in request
order, and each stream is read in order, word by word, with each batch end
in its place. Sample ``rsp_data``, ``rsp_count`` and ``rsp_last`` only while
``rsp_valid`` is high, because between responses they keep the values of the
last response with ``rsp_valid`` high. ``core_rst_n`` sets ``rsp_count`` and
``rsp_last`` to 0.

Because ``DRAIN_MAP`` never names one lane for two ports, requests of two
ports never meet in a lane, and the crossbar has no arbitration. Each
mapped port has a fixed path to its lane and back.

``drn<p>_avail`` shows each stream as it stood three cycles before, so a
request that takes the last item clears its bit just after the fifth edge
after the edge that took it, and a request made on a high bit can still find
the stream empty when earlier requests in flight have taken its last word. A port sees ``avail`` bits only
of its own lane.

A request for one stream and a word being written to another stream in the
same bank never stall each other at the port: reads always win the bank, and
the write waits in the lane's write queue. A word can be read only after it
has been written to its bank, and ``avail`` rises only then.

Registers
---------

All registers are 32 bits wide. Bits not listed read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5246_0100 + ``LANES``
     - [31:16] 0x5246, [15:8] version 1, [7:0] ``LANES``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1, then 0 once the core side has loaded its copy
     - [0] core side in reset or not yet loaded, [1] a ``DRAIN_MAP`` or
       ``LANE_EN`` write is waiting to take effect, [2] MBIST running
   * - 0x008
     - ``LANE_EN``
     - RW
     - one bit per lane, all set
     - [l] lane l takes ingest beats
   * - 0x00C
     - ``LANE_IDLE``
     - RO
     - 0, then one bit per lane set once the lanes are out of reset
     - [l] lane l is idle (nothing buffered, at a batch boundary, every
       stream read out)
   * - 0x010
     - ``LANE_ERR``
     - RW1C
     - 0
     - [l] lane l has met a malformed record since the bit was last
       cleared. Write 1 to clear it.
   * - 0x014
     - ``DRAIN_MAP``
     - RW
     - field p = p for p < ``LANES``, else 0xF
     - [4p+3:4p] the lane that port p serves, 0xF for none
   * - 0x018
     - ``MBIST_CTRL``
     - WO
     - 0
     - [0] write 1 to start a run. Reads as 0.
   * - 0x01C
     - ``MBIST_STATUS``
     - RO
     - 0
     - [0] running, [1] the last run is done, [2] a macro failed in the last
       completed run (0 during a run), [3] the last start was refused
   * - 0x020
     - ``MBIST_CYCLES``
     - RO
     - 0
     - [15:0] core cycles of the last completed run, from start to done
   * - 0x024
     - ``MBIST_FAIL0``
     - RO
     - 0
     - Fail bits 0 to 31 of the last completed run (0 during a run)
   * - 0x028
     - ``MBIST_FAIL1``
     - RO
     - 0
     - Fail bits 32 to 63 of the last completed run (0 during a run)
   * - 0x02C
     - ``MBIST_FAIL2``
     - RO
     - 0
     - [7:0] fail bits 64 to 71 of the last completed run (0 during a run)

Fail bit 9l + m belongs to macro m of lane l (see the BIST map below). Bits
at and above 9 x ``LANES`` read as 0.

A read or write of any other offset gets ``SLVERR``, and a write to a
read-only register gets ``SLVERR`` and changes nothing. Reads have no side
effects, and no register is cleared by a read.

Core copy
~~~~~~~~~

The register file runs on ``ctl_clk``. The core side keeps its own copy of
``LANE_EN`` and ``DRAIN_MAP``, and it alone holds ``LANE_IDLE``,
``LANE_ERR``, the MBIST registers and ``STATUS`` bits 0 and 2. ``STATUS``
bit 1 is set while either side holds a ``LANE_EN`` or ``DRAIN_MAP`` write
that is not yet in force. Reads of all of these return the core side's
values. A write to ``LANE_EN``, ``DRAIN_MAP``, ``LANE_ERR`` or
``MBIST_CTRL`` is passed to the core side as one event, and its write
response is given once the core side has taken the event. Until a write to
``LANE_EN`` or ``DRAIN_MAP`` takes effect, reads return the old value and
``STATUS`` bit 1 is set.

A ``DRAIN_MAP`` write that names a lane at or above ``LANES``, a code from 8
to 14, or one lane for two ports gets ``SLVERR`` and changes nothing. The
check applies to the map after the byte lanes of the write are merged in. A
new map or lane enable takes effect only once every drain port is idle. From
the third ``core_clk`` edge after the edge that takes the write until then,
every ``drn<p>_req_ready`` is low, and requests already taken are answered
under the old map. A lane that is disabled in ``LANE_EN`` holds its
``ing<l>_ready`` low and still drains, and the words of the last beat it
took become readable once it takes the next beat (see Ingest link). A second
``LANE_EN`` or ``DRAIN_MAP`` write that arrives before the first has taken
effect is merged with it, and both take effect together.

While ``STATUS`` bit 0 is set, reads of ``LANE_EN`` and ``DRAIN_MAP``
return the register file's values, ``STATUS`` bit 0 is set and writes to
``LANE_EN``, ``DRAIN_MAP``, ``LANE_ERR`` and ``MBIST_CTRL`` get ``SLVERR``
and change nothing.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

When a register access meets another access or work in progress, the
outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write of the same register taken in the same ``ctl_clk``
       cycle, or a read of ``STATUS`` taken in the same cycle as a
       ``LANE_EN`` or ``DRAIN_MAP`` write
     - The read returns the value from before the write.
   * - Read of ``LANE_ERR``, ``MBIST_STATUS`` or ``STATUS`` bit 2 after a
       write to ``LANE_ERR`` or ``MBIST_CTRL``
     - The new value is returned by every read whose address is taken in or
       after the cycle in which ``axi_bvalid`` rises.
   * - A lane reports a malformed record in the same ``core_clk`` cycle in
       which a ``LANE_ERR`` write clears its bit
     - The bit stays set.
   * - ``LANE_EN`` or ``DRAIN_MAP`` write while a batch is in flight
     - The lane's streams keep their contents and the batch continues. A
       lane whose enable bit is cleared stops taking beats, also in the
       middle of a batch, and resumes the batch when you set the bit again.
   * - ``LANE_EN`` or ``DRAIN_MAP`` write during an MBIST run
     - The write takes effect during the run, since the drain ports are
       closed and idle, and the ports open under the new values when the run
       ends.
   * - ``LANE_ERR`` write during an MBIST run
     - The bits are cleared as at any other time.
   * - ``MBIST_CTRL`` start while a run is in progress
     - The write gets ``OKAY`` and has no effect.
   * - ``MBIST_CTRL`` start while a lane holds a batch or unread words
     - The start is refused (see MBIST).

Resets
------

Each reset is synchronous to its own clock and is pipelined to its loads.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Lanes, crossbar, drain ports, MBIST controller, core copy
   * - ``ctl_rst_n``
     - 2 ``ctl_clk`` cycles
     - AXI4-Lite slave and register file

Counting the rising edge of ``core_clk`` that first samples ``core_rst_n``
low as edge 1, every ``ing<l>_ready`` and ``drn<p>_req_ready`` is low just
after edge 4 at the latest. Beats and requests taken before then may be lost, as may every
record, word and batch end held in the lanes. The register file keeps its
values. After ``core_rst_n`` is sampled high again, the core side reloads
its copy of ``LANE_EN`` and ``DRAIN_MAP`` from the register file, and only
then do the ready outputs rise, within 16 cycles. Streams start empty, the
history reads as 0, ``LANE_ERR`` and the MBIST registers are cleared.

``ctl_rst_n`` alone holds ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` low, from just after the third ``ctl_clk``
edge that samples it low at the latest (counting the first as edge 1) until
two ``ctl_clk`` cycles after it is sampled high. A transfer in progress on
AXI4-Lite is dropped. The core copy keeps its values, so traffic and an
MBIST run in progress are not disturbed, and reads return them.

While the core side is out of reset, the register file's ``LANE_EN`` and
``DRAIN_MAP`` follow every value that the core side has taken. ``ctl_rst_n``
alone returns them to their reset values only while it is asserted. In the
first ``ctl_clk`` cycle after it ends, with the core side out of reset, they
are loaded from the core copy, no later than the AXI4-Lite ready outputs
rise. A later ``core_rst_n`` alone therefore reloads the core copy with the
configuration that you last set and read back. A ``LANE_EN`` or
``DRAIN_MAP`` write that got ``OKAY`` is in force after a ``core_rst_n``
alone, even when the reset came before the write took effect. A write to
the core side that is in flight when ``core_rst_n`` arrives still gets
``OKAY``. A ``LANE_ERR`` or ``MBIST_CTRL`` write in that case is lost with
the state that the reset clears.

At power-up ``ctl_rst_n`` must be asserted no later than ``core_rst_n`` is
released, since the core side loads its copy from the register file when
its reset ends. The core side then waits for ``ctl_rst_n`` to end, and the
ready outputs rise within 16 cycles after ``ctl_rst_n`` is sampled high. Both resets together reset everything. A transfer offered in the first cycle
after a reset ends is held off by its ready output and taken once the port
is open.

MBIST
-----

A write of 1 to ``MBIST_CTRL`` bit 0 starts a run and clears
``MBIST_STATUS`` bits 1 and 3, unless a run is already in progress (see
Concurrent requests). The start first holds every ``ing<l>_ready`` and
``drn<p>_req_ready`` low for 16 cycles, so that nothing is in flight. Every
``drn<p>_req_ready`` is low from the third ``core_clk`` edge after the edge
that takes the write, and every ``ing<l>_ready`` from the fourth. The start
then checks that every lane is idle. If one is not, the run is refused.
``MBIST_STATUS`` bit 3 is then set, bit 0 falls and the ports open again by
the 21st edge, while bit 2, ``MBIST_CYCLES`` and the fail bits keep the
values of the last completed run. Otherwise the run clears bit 2 and the
fail bits, which read 0 from then until the run ends, and tests the 9 x
``LANES`` macros with March C- and a solid background (10 operations per
word), one macro of every lane at a time, in the order of the BIST map.
Ingest and drain ports take nothing during a run, so a drain request or an
ingest beat never meets the test on a bank. A run ends with ``MBIST_STATUS``
bit 1 set, bit 2 set when any fail bit is set, and ``MBIST_CYCLES`` holding
its length. A run takes 23,079 cycles, against the specification's limit of
30,000. It leaves every stream empty and the history reading as 0. Register
reads and writes are served during a run.

.. list-table:: BIST map (macro m of lane l; step m tests macro m of every lane)
   :header-rows: 1

   * - m
     - Macro
     - Instance below ``g_lane[l].u_lane``
   * - 0 to 7
     - ``fakeram_256x64``, bank m / 2, bits 63:0 (m even) or 127:64 (m odd)
     - ``u_banks.g_bank[b].u_sram_lo.u_macro`` or ``u_banks.g_bank[b].u_sram_hi.u_macro``
   * - 8
     - ``fakeram7_256x32``, position history
     - ``u_delta.u_history.u_macro``

The MBIST map lists every macro of this release with its instance path in
the netlist, its step and the register bit that reports it, and
``make bist-map-check`` checks the map against the synthesized netlists.

The behavioural models of both macros (``tb/models``) take three plusargs
that stick one bit of one instance for a test: ``+stuck_path=`` the end of
the instance path (for example ``g_lane[3].u_lane.u_banks.g_bank[2].u_sram_hi.u_macro``),
``+stuck_bit=`` the read data bit and ``+stuck_value=`` 0 or 1.

Lane ports
----------

``rfd_lane`` is built once and placed ``LANES`` times. Its ingest and drain
ports follow the top's, with one register stage at each edge. Its own
signals are below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Clock, and the top's pipelined reset
   * - ``ing_valid``, ``ing_ready``, ``ing_data``, ``ing_bytes``, ``ing_last``
     - in, out, in, in, in
     - 1, 1, 128, 5, 1
     - Ingest link, as ``ing<l>``
   * - ``ing_hold``
     - in
     - 1
     - Holds ``ing_ready`` low from the second rising edge after
       ``ing_hold`` rises (registered at the lane's east edge)
   * - ``drn_req_valid``, ``drn_req_stream``
     - in
     - 1, 3
     - Read request, taken every cycle that it is valid outside an MBIST run
   * - ``drn_rsp_valid``, ``drn_rsp_data``, ``drn_rsp_count``, ``drn_rsp_last``, ``drn_rsp_error``
     - out
     - 1, 128, 5, 1, 1
     - Response, four cycles after the request is at the inputs, with
       ``drn_rsp_count``, ``drn_rsp_last`` and ``drn_rsp_error`` at 0 while
       ``drn_rsp_valid`` is low
   * - ``drn_avail``
     - out
     - 8
     - As ``drn<p>_avail``, from a register
   * - ``bist_active``, ``bist_macro``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_data``, ``bist_check``, ``bist_clear``
     - in
     - 1, 4, 1, 1, 8, 1, 1, 1
     - MBIST operation from the top, registered at the lane's edge
   * - ``bist_fail``
     - out
     - 9
     - Sticky fail bit per macro
   * - ``sta_idle``
     - out
     - 1
     - The lane is idle
   * - ``sta_error``
     - out
     - 1
     - One-cycle pulse for the first malformed record of each batch
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan, stitched in the flow
