Specification
=============

CHOSHI-RFD is the record field decomposer of a genomic storage accelerator.
It takes uncompressed alignment records in the BAM binary layout from the
host DMA engines, one record stream per lane, and splits each record into
eight field streams that the chip's entropy coders read out as columns. It is
built in ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The design has two levels. The lane ``rfd_lane`` is a hardened partition
that is built once and placed ``LANES`` times. The top ``rfd_top`` holds the
lanes, an 8 x 8 crossbar from the lanes' banks to eight 128-bit drain ports,
the AXI4-Lite register file and the shared MBIST controller. ``LANES`` is the
sizing parameter of ``rfd_top``; the plan set it at 8, and this release
has 6 (see `Lane count`_).

The ports, registers and visible behaviour are defined in the Interface
page. This page gives the structure behind it, the timing of its paths and
the derivation of the main sizes. The sizing figures below are the plan's
values or estimates from the first synthesis; measured results are kept in
the runs pages. The RTL is frozen (see `RTL freeze`_).

Clocks and modes
----------------

``core_clk`` has a period of 1.0 ns and clocks the lanes, the crossbar, the
drain ports and the MBIST controller. ``ctl_clk`` has a period of 2.0 ns and
clocks the AXI4-Lite slave and the register file. The chip's clock unit
divides ``ctl_clk`` from ``core_clk`` by two and delivers it on a separate
port, with its rising edges aligned with alternate rising edges of
``core_clk``. The constraints declare both as clocks with aligned waveforms.
Paths between them are then timed as synchronous paths within one
``core_clk`` cycle, and no crossing needs a synchronizer.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``core_clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - Record traffic and register access
   * - ``mbist``
     - ``core_clk`` 1.0 ns, ``ctl_clk`` 2.0 ns
     - March C- on all macros, started and read over AXI4-Lite
   * - ``shift``
     - Both clock ports at 10 ns from the tester
     - Scan load and unload with ``scan_en`` high, and the switch to and from
       capture, with ``scan_en`` timed as a data input

Lane
----

A lane is a pipeline of units in data-flow order from its west edge, where
the ingest link enters, to its east edge, where the drain port leaves.

.. list-table:: Lane units
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingest``
     - ``rfd_ingest``
     - Skid buffer on the 128-bit valid/ready link at the west edge, with a
       registered ``ing_ready``
   * - ``u_splitter``
     - ``rfd_splitter``
     - Reads the 4-byte ``block_size`` of each record, which can straddle two
       beats, and marks the next record boundary on the beat as it passes to
       the header. It keeps the first bytes of a straddling ``block_size``
       and no beat.
   * - ``u_header``
     - ``rfd_header``
     - Collects the 32 bytes of fixed fields after ``block_size``, computes
       the section lengths and passes them to the walker as one descriptor
       per record. The length of the tag section is ``block_size`` less
       the rest.
   * - ``u_delta``
     - ``rfd_delta``
     - Reads the history SRAM (``u_history``) at ``refID`` modulo 256,
       registers the read data at the macro, forms the POS and MATE varints
       and writes ``pos`` back
   * - ``u_walker``
     - ``rfd_walker``
     - Steps through the read name, CIGAR, packed bases, qualities and
       auxiliary tags, and hands each segment of a beat to its stream
   * - ``u_scatter``
     - ``rfd_scatter``
     - One packer per field stream, each taking one append of up to 16
       bytes a cycle into a 32-byte staging buffer and emitting 128-bit
       words
   * - ``u_banks``
     - ``rfd_banks``
     - Four banks of 256 x 128 bits, the write queue, the stream pointers,
       the batch-end queues and the read port
   * - (in each SRAM wrapper)
     - ``rfd_collar``
     - MBIST multiplexer on the macro inputs, compare and sticky fail bit
       on its outputs

Each bank is built from two ``fakeram_256x64`` macros (``u_sram_lo`` for
bits 63:0 and ``u_sram_hi`` for bits 127:64 in ``g_bank[b]``). The history
is one ``fakeram7_256x32``. A lane holds nine macros in all.

Throughput
~~~~~~~~~~

A boundary is a byte position where a new segment starts. These are the
record start, the start of each non-empty section (NAME, CIGAR, SEQ, QUAL)
and the start of each tag. A section of zero length has no boundary. The
lane retires one boundary per cycle. A beat with k boundaries therefore
takes max(1, k) cycles and no more. This is the specification's rule of one
16-byte beat per cycle plus one cycle for each boundary after the first in a
beat. A batch end costs no cycle of its own: the walker raises the end
together with the batch's last appends, and the next batch's beats are
already in the header and the walker, so the walker steps on into the next
batch in the cycle that ends the batch. This holds for batches of any
length, down to one record of three beats (see `Header results`_). In the
cycle that retires a boundary, the bytes before it close the current
segment and the bytes after it, up to the next boundary or the end of the
beat, open the next one. A cycle makes at most two beat appends, and
they go to different streams. Consecutive tags both belong to TAGS and form
one contiguous append.

A 150-base short read of about 350 bytes spans about 22 beats and holds
about ten boundaries (the record start, four sections and four to six tags).
Only a boundary that shares a beat with an earlier one costs a cycle, and
these gather among the short tags at the end of the record. On the workload
case the reference model counts about 24 cycles a record by the rule,
against the specification's 28. The workload run of the testbench measures
the figure on the RTL.

The products of the header unit go to FIXED, POS and MATE. No beat segment
feeds these streams, and the header appends can share a cycle with the beat
appends. FIXED takes 20 bytes a record. The staging buffer can already hold
up to 15 bytes, and 15 + 20 bytes would overflow its 32. FIXED is appended
instead in two cycles of 16 and 4 bytes. A record has at least 36 bytes,
more than two beats, which leaves room for both appends.

Header results
~~~~~~~~~~~~~~

The header captures record bytes 0 to 23 in the cycle that takes the beat
holding byte 23, and bytes 24 to 35 in the cycle that takes the beat holding
byte 35. The captured bytes 0 to 7 and 12 to 23 are the FIXED bytes. They
move from the capture register to a queue in the next cycle, and they are
appended from its head. When the first 16 are taken, the last 4 move to a
register of their own and go out in a later cycle, ahead of the next
record's FIXED bytes. The POS and MATE results are formed in the delta coder
and wait in short queues there.

.. list-table:: Header results
   :header-rows: 1

   * - Result
     - Held in
     - Credits
   * - FIXED
     - The capture register, 2 queue entries of 162 bits, then a 4-byte
       register
     - None
   * - Descriptor
     - 3 queue entries of 92 bits and the sum stage
     - 4, returned when the walker pops the descriptor
   * - POS
     - 4 record entries of 43 bits, then 3 queue entries of 43 bits and the
       last stage of the delta coder
     - 4, returned when the scatter takes the POS bytes
   * - MATE
     - 2 queue entries of 108 bits with their tags, and the last stage of
       the delta coder
     - 3, returned when the scatter takes the MATE bytes

A credit is taken when a record's fields are captured, and a beat that would
capture fields waits while a credit it needs is used up, or while the last
record's FIXED bytes have found no room in their queue. The stage just ahead
of each queue holds its result while the queue is full. Every credit is
taken then, so no later record is behind that stage and the header keeps the
fields that it reads. The earlier stages of the delta coder cannot hold,
because the history read data is there for one cycle only. A descriptor
keeps ``l_seq`` in place of the SEQ length, which is formed as
(``l_seq`` + 1) / 2 at the queue head. Captures are at least two cycles
apart, and in a lane that neither the walker nor the scatter stalls, no
capture waits on a credit.

The header goes on into the next batches while a batch ends. It gives each
batch a 2-bit tag and holds up to three whole batches behind the one that
ends next, besides the batch at its input. The last beat of a fourth waits
for the batch end. Every FIXED, POS and MATE result carries the tag of its
batch and is appended only once its batch is the one that ends next, so it
follows the batch ends before it in every stream. Descriptors go to the
walker at once.

After the last beat of a batch the header queues an end marker behind the
batch's last descriptor and ahead of the next batch's first. The marker
takes a descriptor credit until the walker pops it. The walker reads it as
the end of the batch's descriptors, so a record that the batch end cuts
before its byte 24, and that has no descriptor, does not hold the walker,
and after the batch end the walker discards its store up to the marker. The
walker pops one entry a cycle.

The batch ends once the walker has walked it, the header has queued its
marker and sent its FIXED bytes, and the delta coder has sent its POS and
MATE results. The header and the delta coder report this for the batch that
ends next from a register that takes in the appends of its own cycle, so
the flag is up in the cycle after the batch's last append.

The sizes are set by one-record batches of three beats, taken at one beat a
cycle. A batch then ends every three cycles and eight cycles after the
header takes its last beat, so the header takes the last beat of a batch in
the cycle after the batch end three batches back. That is the most that the
2-bit tags allow. At a batch end the FIXED bytes of the next two batches
wait in their queue while the third is captured, and the oldest leaves in
the next cycle to make room for it. The third batch's MATE fields are taken
in the cycle in which the oldest MATE result goes out, while both results
still hold their credits, which takes the third credit. POS holds three
records then, within its four credits.

Boundary step
~~~~~~~~~~~~~

The walker's step from one tag to the next is the one timing path whose
length is fixed by the throughput rule, because it must complete in one
cycle for each tag. The walker keeps the 4-bit offset of the current tag
within the beat. The step selects the type byte from 16 possible offsets
with a 16:1 byte multiplexer, decodes the type into a value size (1 byte for
``A``, ``c`` and ``C``, 2 for ``s`` and ``S``, 4 for ``i``, ``I`` and ``f``)
and adds the offset, the 3-byte tag header and the value size in a 5-bit
adder. The low four bits of the sum are the offset of the next tag, and the
carry says that it lies in a later beat. By estimate the multiplexer takes 5
to 6 gate levels, the decode about 3 and the add 4 to 5, which is about 15
levels against the 18 to 22 that fit in a 1.0 ns cycle at the slow corner.
``Z`` and ``H`` tags end at a search for the terminating NUL, and ``B`` tags
by a length counter loaded from the subtype and count. Neither sits on this
path.

Field streams and history
~~~~~~~~~~~~~~~~~~~~~~~~~

Streams are numbered 0 FIXED, 1 POS, 2 MATE, 3 NAME, 4 CIGAR, 5 SEQ, 6 QUAL
and 7 TAGS. Their contents and the varint encoding are given in Interface,
Field streams. The encoding is lossless, and the reference model rebuilds
each record from its streams. The testbench checks this round trip.

The history SRAM has 256 entries of 32 bits per lane. It is single-ported,
and a record's read and write take separate cycles. Its contents are
undefined after reset and after MBIST, and a valid bit per entry, cleared by
reset, by MBIST and by a batch end that carries the error flag, makes the
first record of a reference code against 0. A record's write follows its
read by one cycle and does not wait for the read data, which is registered
at the macro before the subtract. Which records write the history is given
in Interface, Field streams.

The delta coder keeps each record's ``refID``, ``pos``, write flag and batch
tag from its capture until its POS bytes are taken. It reads the records in
order and at least two cycles apart, so each read comes after the write
before it and sees the new entry, and no value is forwarded. A record with
no read waiting ahead of it is read without delay. The POS
bytes of a later batch are formed before the batch ends ahead of it, as if
those ends were clean. A batch end that carries the error flag discards them
and has the records read again (see `Malformed records`_).

Malformed records
~~~~~~~~~~~~~~~~~

The cases that make a record malformed are listed in Interface, Field
streams. Section and array lengths are computed in 34 bits, or compared
against the bytes left in the record, so that a ``B`` array whose count
overflows 32 bits is caught. A malformed record raises the error pulse of
the lane, which sets its sticky bit in ``LANE_ERR``. The lane then drops
bytes up to the end of the batch and does not hang, wherever the fault lies
against the end of the batch. Each ``ing_last`` returns the splitter, the
header unit and the walker to a record start. A bad descriptor stops the
header's later captures of its batch, but the results of the records before
it, still in the header and the delta coder, go out as usual. A record
captured while the bad descriptor is still in the sum stage already writes
no history.

The lane keeps an error flag for the batch, which includes a fault raised in
the cycle of the batch end itself. The header raises the error of a later
batch only once that batch is the one that ends next, so that it flags its
own batch end. The scatter carries the flag with the batch end of each
stream into the batch-end queue, and the read port returns it as
``rsp_error``.

The same batch end clears every valid bit of the history. The clear holds
until the delta coder's next read, and it wins over a write in the same
cycle. Every read and write then in flight belongs to a later batch, because
the batch end waits for its own records. The batch end empties the delta
coder's POS stages and queue, and the delta coder reads every record that it
still keeps again, in order, against the cleared history. A read issued in
the batch-end cycle would see the entries before the clear, so it is dropped
in the next stage and issued again.

Banks
-----

Each stream owns 128 words of 128 bits. Word w of stream s is held in bank
(w + s) mod 4 at address {s, w[6:2]}, and each bank holds 32 words of each
stream in its 256 entries. Consecutive words of a stream go to consecutive
banks, which spreads the load of one stream evenly over the four banks. The
offset by s places the same word index of different streams in different
banks. This matters at a batch end, when all eight streams write their
partial words within a few cycles. The offset spreads these writes two to a
bank instead of all to one.

A bank does one access per cycle. The drain port makes at most one read a
cycle, and the writes average at most about one word a cycle, because the
streams carry about as many bytes as the records (the 36 header bytes become
30 to 38 bytes of FIXED, POS and MATE). The four banks then see at most
about two accesses a cycle.

Write queue and read priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads win a bank, because the drain latency is fixed. A write that loses
waits in the write queue and goes to its bank in a later cycle. Ingest
stalls only when a stream is full or the write queue is full. A word
becomes readable, and its ``avail`` bit rises, only once it has been
written to its bank.

Each bank has its own write queue, with one push port for the header
streams (0 to 2) and one for the walker streams (3 to 7). The scatter offers
a bank at most one word of each group in a cycle.

.. list-table:: Write queue of a bank
   :header-rows: 1

   * - Item
     - Value
   * - Depth
     - 4 entries of a 128-bit word and its 8-bit address
   * - Ready for a header stream
     - 2 entries free in the next cycle
   * - Ready for a walker stream
     - 1 entry free in the next cycle

The head entry drives the macro data pins in its write cycle and leaves the
queue at the end of it. When no entry waits behind the head, a word pushed
in a cycle is issued to the bank command register in that same cycle. It
lands at the head and is written in the next cycle, so it holds its entry
for one cycle only. A word that finds an entry waiting goes behind it, and
words are issued in the order they were pushed.

The depth is the least that keeps the workload free of stalls beyond the
throughput rule. With three entries, the sustained workload of the back-end
unit testbench stalls for one or two cycles in about 4,700.

Writes of one stream can finish out of order, because its words go to
different banks. Each stream marks its written words in a mask of eight
words from its oldest unwritten word, and a word counts as readable once it
and every earlier word are marked. A stream is therefore ready only while
fewer than eight of its words wait to be counted as written. A word is
written within a few cycles of its push unless reads hold its bank, so the
window does not stall the workload.

Batch ends
~~~~~~~~~~

At the end of a batch (``ing_last``) the partial word of each stream is
written, and the next batch's beats enter the lane meanwhile. A bank word holds 128 data
bits with no spare bits, which leaves no room for the byte count and the
batch-end flag. Each stream instead keeps a batch-end queue of four entries,
each holding a word index and a byte count from 0 to 15. A stream whose
bytes end exactly on a word boundary writes that word as a full word and
takes a zero-byte end, so an end never holds 16 bytes. Each ``ing_last``
adds an entry to all eight queues, with a count of 0 for a stream that has
no pending bytes. The coder thus sees the end of each batch in each column.
The read port takes the count and the batch-end flag from the head of the
queue, and answers a zero-byte entry without an SRAM read.

The scatter gives the lane two ready flags, both registered. Appends need
room for one more append in every packer, and a batch end needs room for an
end as well. A packer that holds two closed words and no partial bytes has
room for an append but not for an end, so a word that closes in the cycle
of a batch end holds back a following batch end only, not the appends of
the next cycles. A stream whose
batch-end queue is full takes no word and no end, and the scatter then
holds the lane. Its packer still takes the next batch's end, unless that
batch fills the packer first, and the scatter's ready falls one or two
cycles later. The beats that the lane takes meanwhile wait in the ingest
buffer (2 beats), the header's stages (3) and the walker's queue and stages
(5). The responses that you see are given in Interface, Batch ends.

Drain path and crossbar
-----------------------

A drain request passes one register stage at the top, four in the lane and
two more at the top. Edges are counted from the ``core_clk`` edge that
samples the request at the port.

.. list-table:: Drain path
   :header-rows: 1

   * - Edge
     - Place
     - Register loaded at the edge
   * - 0
     - Top, east edge
     - Request port register
   * - 1
     - Lane, east edge
     - Lane request register, after up to 300 um of wire from the port
   * - 2
     - Lane banks
     - Bank command register, after the read pointer, bank select and
       read-or-write decision
   * - 3
     - Lane banks
     - SRAM address and command, through the collar multiplexer alone
   * - 4
     - Lane, east edge
     - Response register, after the SRAM output (218 ps, or 240 ps with
       the 10% derate on the typical-only view) and the bank multiplexer
   * - 5
     - Top, crossbar
     - Crossbar input register, after up to 300 um of wire from the lane
   * - 6
     - Top, east edge
     - Port output register after the 8:1 select. The data leaves the
       east edge.

The latency is 6 cycles against the specification's 8, which leaves two
cycles for transport stages if placement needs them. The 300 um follows from
the floorplan. The drain ports sit around the middle of the 670 um east
edge, and the centre of the farthest lane is about 270 um from it along the
edge, plus the run across the 50 um east strip.

Nothing but the bank multiplexer sits between an SRAM output and its first
register, and each SRAM input comes from a register through the collar
multiplexer alone. The SRAM read path at edge 4 has 1,000 - 30 - 240 =
730 ps for the bank multiplexer, the wire to the response register and its
setup time. The specification's 60 ps of setup slack on the SRAM paths is
measured on this path and on the command path at edge 3. Both rest on the
abstract SRAM model, and their slack remains an estimate until the macro has
real timing views.

Crossbar
~~~~~~~~

Drain port p serves one lane at a time, the lane that its 4-bit field of
``DRAIN_MAP`` names, or no lane. The reset value maps port p to lane p for p
below ``LANES`` and leaves the other ports without a lane. This reset map is
legal at any value of ``LANES`` from 6 to 8. Ports that name a lane must
name different lanes. A new map takes effect only when all drain ports are
idle, and the ports refuse requests until then. Each output register takes
an 8:1 select of the crossbar input registers. The register, its legal
values and the outcome of each write are given in Interface, Registers.

Control and clock crossing
--------------------------

The AXI4-Lite slave (12-bit address, 32-bit data) and the register file run
on ``ctl_clk`` in the south strip. The register map is in Interface,
Registers.

A level driven from ``ctl_clk`` is seen by ``core_clk`` registers for two
core cycles. The core side therefore acts on write events, each taken once,
and not on register levels. A one-cycle event from the core side can fall
between two ``ctl_clk`` edges, and the core side holds each event that it
raises (the acknowledgment of a write, for example) until the control side
has sampled it. Core-side registers that the control side reads are levels
and need no event.

The core side keeps a copy of the configuration (``LANE_EN`` and
``DRAIN_MAP``). Only write events update it, and after ``core_rst_n`` ends
it is reloaded from the register file before any ready output rises. Reads
of these registers and of the MBIST status return the core copy, which is
the value in force. While the core side is in reset, a status bit says so
and writes to core-side controls get ``SLVERR``.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and synchronous to their
clocks at the ports, and all resets inside the design are synchronous.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - Lanes, crossbar, drain ports, MBIST controller and core copy.
       Records, words and batch ends in flight are lost. ``ing<l>_ready``
       and ``drn<p>_req_ready`` stay low until the core copy is reloaded.
     - Register file
   * - ``ctl_rst_n``
     - AXI4-Lite slave and register file. The AXI4-Lite ready outputs stay
       low, and a transfer in progress is dropped.
     - Core copy, which leaves traffic in flight undisturbed

Minimum lengths
~~~~~~~~~~~~~~~

A reset is long enough when all ready outputs behind it are low before the
first cycle after the reset ends. A transfer offered in that cycle is then
held off and is not taken by logic that is still being cleared.

``core_rst_n`` passes three register stages before it reaches the lane's
logic. These are the port register at the south edge, one distribution stage
in the top and one more stage at the lane's edge. Count the edge that first
samples ``core_rst_n`` low as edge 1. The top's registers, among them the
``drn<p>_req_ready`` registers, are cleared at edge 3. The lane's registers,
among them the ``ing<l>_ready`` registers, are cleared at edge 4. A reset
sampled low at edges 1 to 3 only would leave ``ing<l>_ready`` high in the
first cycle after it, and a beat offered then would be taken at edge 4 by a
lane that is being cleared at that edge. Held for 4 cycles, the reset is
sampled low at edges 1 to 4, and all ready outputs are low from edge 4 on.
``core_rst_n`` must therefore be held low for 4 ``core_clk`` cycles.

The control side must also see the core in reset at one ``ctl_clk`` edge at
least. It uses that status to refuse writes to the core side and to reload
the core copy afterwards. The status lasts as long as the reset, and since
``ctl_clk`` edges fall on alternate ``core_clk`` edges, any 2 core cycles
contain one of them. The 4-cycle minimum covers this with one edge to spare.

``ctl_rst_n`` has two stages, the port register at the south edge and one
register beside the register file, which drives the AXI4-Lite slave and the
register file. Counting as above, the slave's registers are cleared at edge
3. A ready pulse raised at edge 2 can only belong to a transfer that was
already offered while the reset was low, and that transfer is dropped. A
transfer first offered after the reset ends finds its ready output low,
because the ready registers follow the valid inputs by one edge. So
``ctl_rst_n`` must be held low for 2 ``ctl_clk`` cycles. It spans 4
``core_clk`` cycles, and the core side does not take it as a reset.

The core side reloads its copy from the register file when its own reset
ends, so the register file must have been reset first. At power-up,
``ctl_rst_n`` must therefore be asserted no later than ``core_rst_n`` is
released. If it is still low then, the core side waits for it to end.

These lengths are the minimum lengths in Interface, Resets. They rest on the
pipeline depths above, and a change of depth in the RTL changes the minimum
length by the same number of cycles. The testbench applies each reset at its
minimum length, alone and together, mid-traffic and in each cycle of an
event between the two clocks.

MBIST
-----

One controller in ``rfd_top`` runs March C- with a solid data background. It
makes 10 operations per word, and a 256-word macro takes 2,560 cycles. The
controller broadcasts each operation to all lanes through a pipeline of
fixed latency. The lane registers it at its edge, the collar registers it
again beside its macro, and the collar compares the read data with the
expected value in the cycle after the read, keeping a sticky fail bit. The
nine macros of a lane are tested one after another, and all lanes run in
parallel, which keeps eight macros active at a time. Test step m covers
macro m of each lane, and this order is the BIST map given in Interface,
MBIST.

A run is 9 steps. Each step takes about 2,600 cycles, the 2,560 of the
march plus the fill and drain of the broadcast pipeline and the compare. The
whole run, with the start sequence, comes to about 23,500 cycles against the
specification's 30,000, a margin of about 6,500 cycles. The ``MBIST_CYCLES``
register reports the length of each run.

A start runs in two phases in the core domain. It first forces all
``ing<l>_ready`` and ``drn<p>_req_ready`` outputs low for 16 cycles, which
covers the ready registers, the skid buffers and the 6-cycle drain pipeline.
It then checks that all lanes are idle, which means that each skid buffer is
empty, each splitter is at a batch boundary and each stream has been read
out. If they are, the test runs, and otherwise the start is refused with a
status bit and the ports open again. A run leaves all streams empty and the
history cleared. While it runs, the ingest and drain ports accept nothing.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. Resets are synchronous, because no ASAP7
scan flop has an asynchronous reset, and wide data registers that are always
written before they are read carry no reset. Each lane has eight chains and
the top has eight, and none may hold more than 1,000 flops. The plan's
4,500 flops a lane give chains of about 560, but the trial synthesis has
11,310, or about 1,414 a chain, which is open (see Lane count). All
8 x ``LANES`` + 8 chains (56 at six lanes) reach ``scan_in`` and ``scan_out`` on the south edge. Chains are
stitched in placement order. The ``ctl_clk`` flops are on chains of their
own, so that no chain crosses between the two clock trees. ``scan_en`` is
the only test control.

Synthesis inserts ``ICGx1`` clock gates (through ``rfd_clock_gate``) on
groups of registers with a common enable. The test enable of each gate is
``scan_en``, which keeps the gated registers shifting in ``shift`` mode.

Floorplan
---------

The top is a column of lanes between its two long edges. The ingest link of
each lane enters on the west edge beside it, and the drain ports leave on
the east edge, grouped around its middle with the crossbar directly behind
them. AXI4-Lite, scan, ``ctl_clk`` and both resets are on the south edge,
and ``core_clk`` enters at the middle of the east edge. Each lane spans from
a 5 um west strip of port buffers to a 50 um east strip that holds the
crossbar, the drain registers and the vertical buses. A 30 um south strip
holds the register file and the MBIST controller. Because each lane reaches
both long edges, no lane's ingest or drain passes a neighbour. Lanes are
placed R0, and MX stays allowed because it keeps the ingest pins on the west
and the drain pins on the east.

Lane size
~~~~~~~~~

The plan sized the lane for 24,000 placed cells with about 4,500 scan flops
(about 3,600 um2 of cells, 4,450 um2 after routing), which gave a core of
285 x 69 um. The trial synthesis found about three times that logic (runs
pages, lane trial synthesis), so the lane is sized from its own figures.

.. list-table:: Lane size from the trial synthesis (estimates)
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Cell area at synthesis
     - 75,701 cells, 11,310 flops
     - 9,573 um2
   * - Cell area after the scan swap
     - each flop to ``SDFHx1`` (0.365 um2)
     - about 10,400 um2
   * - Cell area, routed
     - a quarter more for the tree, repair and routing
     - about 13,000 um2
   * - Macro area
     - 8 x 702.2 + 351.1 um2 (16.72 x 42 and 8.36 x 42 um)
     - 5,969 um2
   * - Core area at 53%
     - (13,000 + 5,969) / 0.53
     - about 35,600 um2
   * - Lane outline
     - chosen so that the top is 1 : 1.8 (below)
     - about 334 x 108 um

The scan flop is ``SDFHx1`` (1.35 x 0.27 um), and most logic cells are 0.06
to 0.13 um2. Utilization is the area of the standard cells (fill, decap and
taps aside) and the macros over the core area, measured on the routed lane.
The specification's 53% applies to it. The 108 um height holds the 42 um
macro row and a logic band of about 60 um under it.

The nine macros form one row along the north edge. Their pins are on one
side, and the macros sit back to back in pairs so that each pin side faces a
12 um channel. The history macro and four bank pairs need five channels,
which gives a row of 142.1 + 5 x 12 = 202 um, about 205 um with halos. The
channels also hold the collars and the bank multiplexers, which spreads the
macros' current. The banks lie in the east part of the row beside the read
port, and the history macro at its west end beside the delta coder. The
logic band runs the full length under the row in data-flow order from west
to east.

The west edge of a lane carries 136 ingest pins and its east edge 147 drain
pins (4 for the request, 135 for the response and 8 for ``avail``). At the
M4 pitch of 48 nm, the 69 um edge has about 1,400 tracks.

Top outline
~~~~~~~~~~~

With six lanes of width w and height h, the top is w + 55 um wide (the 5 um
west strip and the 50 um east strip) and 6h + 56 um tall (five 4 um
channels, the 30 um south strip and 6 um of edge margin). A ratio of 1.8
and a lane core of 35,600 um2 give w of about 334 um and h of about 108 um,
so the top is about 389 x 704 um (0.27 mm2), with the west and east edges as
the long ones. The plan's 340 x 616 um outline assumed eight lanes of
285 x 69 um. The plain channels between lanes are 4 um wide against the
specification's 12 um. The outline is derived again at RTL freeze from the
first routed lane.

The vertical buses of the crossbar run in the east strip on M5 and over the
lanes' east ends on M7. The busiest cut lies next to the crossbar, where the
buses of four lanes pass (4 x 147 = 588 wires). The 50 um strip has about
1,040 M5 tracks, and M7 over the lanes adds more.

Power grid and IR drop
----------------------

The lane grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top adds M7 straps over the lanes, which join the lanes' M6
to an M8 and M9 mesh. The chip feeds the block through bumps above it, taken
here at a 50 um pitch for each rail, with VDD and VSS offset by 25 um. Over
the outline this is about 110 bumps a rail. The IR analysis of the top feeds
each rail over the 16 um pad footprint of each bump on the M9 straps, and
not at a single point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Straps of each rail
   * - M1, M2
     - lane and top
     - rails on every row
   * - M5
     - lane
     - 0.12 um every 2.7 um (every 2.7 um over the macros too)
   * - M6
     - lane
     - 0.288 um every 5.4 um, the lane's supply pins
   * - M7
     - top
     - 0.544 um every 5.4 um, over the lanes and strips
   * - M8
     - top
     - 2.0 um every 12.5 um
   * - M9
     - top
     - 2.0 um every 6.25 um, three of them under each bump pad

M9 has 0.4 ohm a square and takes straps of at most 2 um, so most of the
top's drop is lateral spread from the bumps, and the mesh is dense for that
reason. The lane's M6 pins are cut into 16 pieces along each strap, because
the top's analysis takes a block's current in at the middle of each pin
shape. With one shape a strap, each strap's 6 mA entered at one point and the
vias beside it read most of the drop.

The specification's 3% of static IR drop is shared between the levels
because their drops add. A lane takes 0.5% (3.2 mV at 0.63 V) and the top
2.5% (15.8 mV). The macro loads are estimates at full load of 5 mW for each
``fakeram_256x64`` and 3 mW for each ``fakeram7_256x32``, or 43 mW a lane.
The bank row is the densest load, with 40 mW in about 200 x 69 um, near 2.9
W/mm2. Because this load sets the worst drop, the grid of the top is sized
from an IR run with the real macro positions before the outline is frozen.

Clock tree
----------

``core_clk`` has its root at the middle of the east edge and reaches the
clock pin of each lane at its east edge. The tree of the top takes into
account the insertion delay given by the timing view of the lane, so that
the registers of the lanes and of the top see the clock at the same time.
The SRAM clock pins are on the register tree and are balanced with the
registers that drive and capture them.

``ctl_clk`` enters on the south edge and clocks only the south strip. Skew
between the two trees counts against the crossing paths, and the two trees
must be balanced to each other where they meet.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup uncertainty
     - 30 ps on ``core_clk``, 60 ps on ``ctl_clk``
   * - Hold uncertainty
     - 8 ps
   * - OCV
     - 5% on cells and nets, 10% on the typical-only SRAM views
   * - Ingest ports
     - 450 ps in and out
   * - Drain ports
     - 400 ps in and out, latency at most 8 cycles (6 planned)
   * - AXI4-Lite ports
     - 1.0 ns in and out, against ``ctl_clk``
   * - Reset ports
     - ``core_rst_n`` 0.5 ns, ``ctl_rst_n`` 1.0 ns
   * - Scan ports, and all ports in ``shift``
     - 4 ns
   * - SRAM read and write paths
     - At least 60 ps of setup slack in ``func``, with collars and scan in
       place
   * - SLVT cells
     - At most 28% of the cells at each level
   * - Throughput
     - At most 28 cycles for a 150-base record of about 350 bytes, and no
       cycle beyond the rule
   * - MBIST run
     - At most 30,000 cycles
   * - Cells
     - Lane 24,000 placed (synthesis ceiling 48,000), top logic outside
       the lanes 18,000 placed (ceiling 36,000)
   * - Static IR drop
     - 0.5% in the lane, 2.5% at the top

Lane port budgets
~~~~~~~~~~~~~~~~~

You time the lane against its own mean register clock arrival. Each budget
is the arrival that the routed top gives at the lanes' pins, earliest at FF
and latest at SS over all six lanes, widened by 10 ps and rounded out to
5 ps. The lane's constraints and its sign-off configuration hold these
figures, and Integration notes, Lane port budgets gives the arrivals that
each routed top derives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay, min and max
     - Output delay, min and max
   * - ``ing_valid``, ``ing_data``, ``ing_bytes``, ``ing_last``
     - west
     - -50 and 560 ps (4,110 ps in shift)
     -
   * - ``ing_ready``
     - west
     -
     - 0 and 495 ps (4,060 ps in shift)
   * - ``drn_req_valid``, ``drn_req_stream``
     - east
     - 30 and 720 ps
     -
   * - ``ing_hold``
     - east
     - 35 and 425 ps
     -
   * - ``core_rst_n``
     - east
     - 5 and 470 ps
     -
   * - ``bist_*`` inputs
     - east
     - -5 and 310 ps
     -
   * - ``drn_rsp_*``, ``drn_avail``, ``bist_fail``, ``sta_*``
     - east
     -
     - 0 and 210 ps
   * - ``scan_in``, ``scan_en``
     - east
     - 0 and 4,330 ps
     -
   * - ``scan_out``
     - east
     -
     - 0 and 4,330 ps

Every input is driven by a BUFx2, ``ing_ready`` carries a 5 fF load and the
east outputs 10 fF. Scan ports are timed for setup in shift and for hold in
every mode. ``scan_en`` is held at 0 in func and mbist, so its own paths, to
the scan enables of the flops and the test enables of the clock gates, are
timed in shift, where it is a data input. Flat timing of both levels checks
these budgets against the routed top in every mode.

Lane count
----------

``LANES`` is set at the first synthesis to the value that brings the placed
cell count of the whole design nearest 210,000, and confirmed before RTL
freeze on the placed count of a lane taken through the clock tree and hold
repair, because hold buffers on the SRAM inputs add several thousand cells
to each lane. The plan's value was 8, from 8 x 24,000 + 18,000 = 210,000.

The trial synthesis placed 73,002 cells a lane and 26,719 of the top's own,
so six lanes give about 465,000 placed cells, seven about 538,000 and eight
about 611,000. ``LANES`` is therefore 6, for 96 bytes a cycle, at the low
end of what the requirements accept. The total is still more than twice
the target, and the lane's 11,310 flops exceed what eight chains of 1,000
flops can hold, so the lane's size is open until RTL freeze (runs pages,
lane trial synthesis).

The lane of the frozen RTL is routed and its sign-off passes every group
but IR drop (0.537% of VDD against 0.5%, runs 31); the top of it is not yet
routed. The
routed lane of the RTL of commit c0bc032 holds 78,793 cells and that top
28,859 of its own (runs pages, lane with wire-bound nets split), so six
lanes and the top come to about 502,000, and ``LANES`` stays at 6, the least that the requirements
accept.

RTL freeze
----------

The RTL is frozen at commit 7e0b331. It differs from the RTL of commit
c0bc032, whose two levels are signed off (runs pages), in the lane's
handling of malformed records and of batch ends, in the header's batch tags
and the scatter's ready for appends, in the walker's count of batch ends
still to flush, and in the constraints on ``scan_en``. The layouts of this RTL are recorded in the runs pages.

Two misses follow from the size of the RTL and stay open with the freeze:

- Scan chains: a lane held 10,732 scan flops at synthesis of commit
  018017c (commit 7e0b331 adds two), so its eight
  chains are about 1,342 flops long against the 1,000 allowed. Three
  attempts to cut the flops missed (runs pages, smaller lane global route).
- Cell count: about 502,000 placed cells against about 210,000, measured
  on the routed lane and top of the RTL of commit c0bc032.

The design review's R24 is closed without a change: removing the packers'
third-slot count, end and error registers (commit 59ffd0e) broke the random
phase of the back-end unit testbench, so they stay and the RTL is that of
the freeze. The descriptor queue's third entry (R25) now also holds the end
marker of a batch. R26 concerns diagnosis, which the requirements do not
ask for.

Outline at 53% utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Derived from the routed lane of this RTL (design review R1): 10,705 um2 of
cells and 5,969 um2 of macros need 31,460 um2 of core for 53%. The top
keeps its 1 : 1.80, its strips and its 4 um channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lane outline
     - 316.71 x 102.33 um (core 314.55 x 100.17 um, 5,825 sites by 371
       rows, 52.9%)
   * - Top die
     - 371.71 x 669.98 um, 249,038 um2
   * - West edge
     - each lane's ingest link, beside its lane
   * - East edge
     - the eight drain ports, grouped around the middle, and ``core_clk`` at
       the middle
   * - South edge
     - AXI4-Lite, ``ctl_clk``, both resets, ``scan_en``, every ``scan_in``
       and ``scan_out``
   * - North edge
     - no pins

Both levels are laid out in this outline, with the pin sides above (runs
pages).

