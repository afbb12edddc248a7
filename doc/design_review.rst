Design review
=============

The architecture was reviewed against the requirements before any design
work. The review worked concrete cases through the architecture step by
step. It covered area and pin counts against the floorplan, timing budgets
across the block boundaries and corners, the clock and power plans and the
hazards of the design, and it recomputed the budgets. Only faults that could
be shown on a failing case were kept. Each one was fixed in the architecture
before the RTL was started, and the fixes are part of the Specification and
the Interface page.

Each later change of the architecture gets the same review, and each
finding gets a row here, from R11 on. R11 to R13 came from the trial
synthesis and placement and from the first mutant run, R14 to R18 from a
second review of the plan, R19 from the four-state reset check, R20 from
the flop count of the front end, R21 to R23 from that of the back end and
R24 to R26 from the stall run and its mutants, R27 to R30 from faults of
the RTL of commit c0bc032 against the Interface page, which the RTL of
commit 3ca7da1 repairs, R31 from the unit testbench of that repair, and R32
from a fault of the RTL of commit 3ca7da1 against the throughput rule.
R31 was then found to fail on the RTL of commit 018017c, by a lane test of
batch ends right behind a flush, and commit 7e0b331 repairs it.

The last column names the test or run that covers each finding. The
``+test=`` names are runs of the top-level testbench, which pass at this
revision. The flow runs named for R1, R9 and R10 have reached GDS at both
levels on the frozen RTL of commit c0bc032, and their figures are in the
runs pages: the routed lane and its outline at 53% (R1, R10) and the top's
sign-off with its bump feeds and the lanes at their real positions, 0.52%
against 2.5% (R9, runs pages, top to GDS and sign-off).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane was sized at 0.5 um2 a cell. The ASAP7 scan flop is 0.365
       um2 and most logic cells are 0.06 to 0.13 um2, so 24,000 cells take
       about 3,600 um2 and a 390 x 92 um lane came out near 29% utilization
       against 53%.
     - High
     - The plan sized the lane at about 285 x 69 um and the top at 340 x 616
       um (1 : 1.81). The trial synthesis found three times the planned logic,
       so the lane is now about 334 x 108 um and the top, at six lanes, about
       389 x 704 um (1 : 1.8). Both are derived again from the first routed
       lane at RTL freeze: 316.71 x 102.33 um and 371.71 x 669.98 um
       (Specification, RTL freeze), not yet laid out.
     - ``flow/check_floorplan`` on the placed and routed lane
   * - R2
     - With ``LANES`` = 7, port 7's reset value of ``DRAIN_MAP`` named lane
       7, and eight ports cannot map one to one onto seven lanes. Every
       write got ``SLVERR``, and four-state simulation left the ``drn7``
       outputs unknown.
     - High
     - Fields are 4 bits with a code for no lane, and only ports that name
       a lane must differ. Ports at or above ``LANES`` reset to no lane with
       ready and ``avail`` low.
     - ``+test=drainmap``, and a build at ``LANES`` = 6 through synthesis
       with the four-state reset check
   * - R3
     - FIXED takes 20 bytes a record, more than the packer's 16-byte
       append, and 15 staged bytes plus 20 overflow the 32-byte staging
       buffer.
     - Medium
     - FIXED is appended in two cycles of 16 and 4 bytes, which the 36-byte
       minimum record allows.
     - ``+test=edge`` (minimum-length records back to back)
   * - R4
     - A bank word has 128 data bits and no spare bits, so a flushed word's
       byte count and batch-end flag could not be stored. A stream with no
       pending bytes at ``ing_last`` (TAGS in a batch without tags) carried
       no batch end at all.
     - High
     - Each stream has a four-entry batch-end queue of word index and byte
       count (0 to 16), with an entry for every stream at every
       ``ing_last``. Zero-byte entries are answered without an SRAM read,
       and ingest holds while a queue is full.
     - ``+test=edge`` (batches of one record, empty streams, streams ending
       on a word boundary, streams drained in another order than filled)
   * - R5
     - At drain edge 2 the SRAM address passed the read-pointer select, the
       bank select, the read-or-write decision, the collar multiplexer and
       up to 180 um of wire in one cycle. SRAM inputs must come from a
       register through the collar multiplexer alone.
     - Medium
     - A bank command register sits ahead of each collar. The SRAM captures
       at edge 3, and the drain latency is 6 cycles.
     - SRAM path slack script (at least 60 ps in ``func``), and the drain
       latency figure of ``+test=workload``
   * - R6
     - With a registered ``ing_ready``, a beat is taken at the MBIST start
       edge and one more in the cycle after it. A drain request in flight
       reads the SRAM through the collar during the test, and the batch is
       corrupted with no error.
     - High
     - The start first closes every ingest and drain port and waits out the
       ready registers, skid buffers and drain pipeline. It then checks
       that every lane is idle and either runs or refuses and reopens the
       ports.
     - ``+test=mbist_race`` (a start in each cycle around the last beat of
       a batch and around drain requests), ``+test=mbist``
   * - R7
     - After a ``DRAIN_MAP`` swap, ``core_rst_n`` alone returned the core
       copy to the reset map while the register kept the swap. A write
       during core reset was accepted and lost, and ``ctl_rst_n`` alone
       changed the map under traffic.
     - Medium
     - The core copy is updated by write events only and reloaded from the
       register file after ``core_rst_n`` ends, before any ready output
       rises. Reads return the core copy, and core-side writes get
       ``SLVERR`` while the core is in reset.
     - ``+test=reset`` (each reset alone and together at its minimum
       length, mid-traffic, after a remap, with an access in the first
       cycle after each reset)
   * - R8
     - A record with ``block_size`` 400 that ``ing_last`` ended at byte 200
       passed every listed check, and the next batch's first 200 bytes were
       taken as its remainder. A ``B`` array of type ``I`` with count
       0x40000001 wrapped to 4 bytes in 32-bit arithmetic.
     - Medium
     - ``ing_last`` before the record end makes the record malformed, every
       ``ing_last`` returns parsing to a record start, and lengths are
       computed in 34 bits or compared against the bytes left.
     - ``+test=malformed`` (a truncated record followed by a good batch,
       an overflowing ``B`` array)
   * - R9
     - Eight 5 mW macros in about 200 um of a lane give over 2 W/mm2.
       Scaled from the kit's figure of 2.7% at 1.6 W/mm2 with one feed
       point a bump, the top's drop passed its 2.0% share, while the lane
       used an estimated 0.2 to 0.4% of its 1.0%.
     - High
     - The split is 0.5% in the lane and 2.5% at the top. Each bump feeds
       over its pad footprint, the pin channels between macro pairs hold
       logic, and the top's grid is sized from an IR run with the real
       macro positions before the outline is frozen.
     - ``signoff`` ir at each level, and the early IR run of the top's grid
       with the lanes' macro power
   * - R10
     - The SRAM inputs need about 50 ps of hold at every corner, about five
       buffers on each of 634 inputs, plus hold buffers in the scan chains.
       A lane synthesized at 24,000 cells then places near 28,000, which
       moves the nearest ``LANES`` from 8 to 7 after the outline is set.
     - Medium
     - ``LANES`` is set at first synthesis and confirmed before RTL freeze
       on the placed count of a lane through the clock tree and hold
       repair. The cell budgets are placed counts.
     - The cell count record in the runs pages for the lane after hold
       repair, and the decision in Specification, Lane count
   * - R11
     - The trial synthesis placed 73,002 cells and 11,310 flops a lane
       against 24,000 and 4,500. Eight lanes would place about 611,000
       cells, and eight chains a lane hold 1,414 flops each against 1,000.
     - High
     - ``LANES`` is 6, the nearest to 210,000, and the lane and top
       outlines are derived from the trial figures. The flop count stays
       open for the RTL before freeze (scatter staging and bank write
       queues hold 6,000 of the flops).
     - The cell count record in the runs pages and
       ``make check-floorplan`` (chains), listed in ``signoff/pending``
   * - R12
     - ``ing_hold`` left the top's control register at the east strip and
       reached the lane's ingest ready register at the west edge in one
       cycle, 139 ps short at the top after repair.
     - Medium
     - ``ing_hold`` is registered at the lane's east edge, and the
       interface gives it two cycles. The MBIST start waits 16 cycles, so
       nothing else changes.
     - Top placement with the lane's placed views, and bench runs
       ``+test=mbist_race`` and ``+test=registers``
   * - R13
     - Each malformed kind, and the stuck macro, went to one lane only, and
       no single stream was ever filled alone, so a fault in one lane's
       instance of the walker's tag check, a collar's select or a stream's
       ready passed every run.
     - Medium
     - Every lane gets every malformed kind, a run sticks a bit in every
       macro, and the backpressure run fills one stream at a time.
     - Mutants at the top level, bench runs ``+test=malformed``,
       ``+test=stuck_all`` and ``+test=backpressure``
   * - R14
     - Batches whose records carry no tags leave only zero-byte batch ends
       in the TAGS stream. If ``avail`` showed only streams that hold a
       word, a coder that requests only on ``avail`` would never read them,
       and after four batches the lane would hold the fifth ``ing_last``
       for ever.
     - High
     - None needed. ``avail`` is high, and the stream is not empty, while a
       word or any batch end is pending, a zero-byte one included
       (Interface, Drain requests).
     - The second part of ``+test=backpressure``: eight untagged batches
       into one lane, drained by a coder that requests a stream only on its
       ``avail`` bit
   * - R15
     - ``core_clk`` and ``ctl_clk`` enter about 300 um apart from separate
       branches of the chip's clock unit. With both waveforms ideal, a
       crossing repaired to just meet 8 ps of hold misses by about 32 ps
       when ``ctl_clk`` arrives 40 ps after ``core_clk``, and the opposite
       skew breaks paths the other way.
     - High
     - The integration notes limit the skew between the two clock ports to
       40 ps, and the constraints add it to the setup and hold uncertainty
       of every path between the clocks, in both directions.
     - Timing of the top in every mode at both corners, and the flat
       timing check
   * - R16
     - A complete word can wait in a bank's write queue while a read of
       another stream holds the bank. If the word counted as readable, a
       request for it would read the bank ahead of its own write and
       return old data with ``rsp_valid`` high. Counting finished writes
       is not enough, because a later word can finish first in another
       bank.
     - High
     - None needed. A word counts as readable only when it and every
       earlier word of its stream have been written to the SRAM, for
       ``avail`` and for the empty check alike.
     - The second part of ``+test=edge``: the workload and edge cases
       drained at full rate with bursts of requests on low ``avail`` bits,
       every word compared
   * - R17
     - A record whose tag runs past its end has already sent its POS delta
       and written the history. Its batch ends normally, and the only sign
       of the fault is the lane's sticky bit, while up to four batch ends
       can be queued. A consumer that drops the faulty batch decodes the
       next batch against a history that differs from the lane's.
     - High
     - Every batch end carries ``drn<p>_rsp_error``, high in all eight
       streams for a batch that held a malformed record, and after such a
       batch the lane's history reads as 0 for every ``refID``, as after
       reset. A decoder that sees the flag clears its own history.
     - ``+test=malformed`` against the model's vectors, which carry the
       flag and clear the model's history after each flagged batch
   * - R18
     - The host swaps two ports in ``DRAIN_MAP``, and ``ctl_rst_n`` alone
       is pulsed. The register file returned to the reset map while the
       core copy kept the swap and reads returned the swap. A later
       ``core_rst_n`` alone reloaded the reset map, so two coders received
       each other's records with no error.
     - High
     - The register file follows every value that the core side has taken
       and takes the core copy back in the first cycle after its own
       reset, so a later core reset reloads the configuration that the host
       set and read back.
     - The last part of ``+test=reset`` (the reset sequence), and its
       control reset cases
   * - R19
     - At power-up, a core reset that ends before the control reset has
       ever been asserted reloads the core copy from an unreset register
       file, and the four-state reset check showed 38 control outputs
       unknown until the end of the run.
     - Medium
     - The integration notes and the Interface require ``ctl_rst_n`` to be
       asserted no later than ``core_rst_n`` is released at power-up. The
       core side waits while the control reset is still low.
     - ``make reset-check``, order ``core_then_ctl``
   * - R20
     - The lane held 11,857 flops by hierarchical synthesis against the
       8,000 of eight chains of 1,000, and the front end held 4,599 of them.
       A FIXED queue of two 160-bit entries, four 125-bit descriptor
       entries, four POS and three MATE entries and the splitter's output
       register held results and beats that the credits and the stages
       already carried. The history read data also fed the hit select and
       the 32-bit subtract in the cycle that it left the macro.
     - High
     - FIXED leaves from the capture register and a 4-byte register. The
       descriptor queue holds three 91-bit entries, the POS queue three and
       the MATE queue one, and the stage ahead of each holds while it is
       full. The splitter passes its beat on in the same cycle, and the
       history read data is registered at the macro. By the same synthesis
       the front end holds 3,543 flops and the lane 10,801, so the lane's
       count stays open.
     - ``make unit-front`` (minimum records at full rate, every start
       offset, random stalls of the appends), ``make unit-lane``,
       ``+test=workload``, ``+test=backpressure`` and ``+test=stall``. The
       stall run fills the POS queue and holds two descriptors in the
       descriptor queue, and it reaches the MATE hold. No run has reached
       the POS or descriptor hold. The descriptor hold needs six records
       between the walker's current record and the header's capture, about
       200 bytes, where the header and the walker hold 8 beats. The POS
       hold needs three records captured two cycles apart with every FIXED
       part taken at once, and the appends stopped from the cycle after the
       third record's first FIXED part until a fourth POS entry is formed.
   * - R21
     - A word pushed into an empty write queue waited one cycle in its entry
       before it could issue, and one more as the head during its write, so
       each bank needed 5 entries of 136 bits. The four queues held 2,720
       of the lane's 11,737 flops in a flat Yosys synthesis.
     - Medium
     - A word pushed while no entry waits is issued in the same cycle and
       lands at the head, so the queue is 4 entries deep (544 flops fewer).
       The push joins the issue decision at its last gate, behind the read
       claim, so the longest path through it is unchanged.
     - ``+test=workload`` (cycles per record), ``+test=edge``, and the
       sustained and minimum phases of the back-end unit testbench, which
       fail on any stall beyond the rule
   * - R22
     - Each packer slot and each batch-end entry kept a 5-bit count for 16
       bytes that an end never holds, and each end entry kept an 8-bit word
       index and a 3-bit count of held ends beside its head and tail
       pointers.
     - Low
     - A slot keeps 4 bits, read only behind an end, and a full word reports
       16. An end entry keeps a 7-bit index, because an end lies at most 127
       words ahead of the read pointer, and a 4-bit count. The queue keeps a
       full flag in place of its count (104 flops fewer in all).
     - ``+test=edge`` (streams ending on a word boundary), and the
       boundary and ends phases of the back-end unit testbench
   * - R23
     - Each stream marked its written words in a 16-word mask, sized for
       every entry of the four write queues holding one stream. A stream
       sends at most one word a cycle, and a word waits only while reads
       hold its bank, so the mask was twice what the workload uses.
     - Low
     - The mask spans eight words, and a stream is ready only while fewer
       than eight of its words are not yet counted as written (64 flops
       fewer). The run-length search over the mask is half as deep.
     - ``+test=workload``, ``+test=backpressure``, and the random, full,
       sustained and minimum phases of the back-end unit testbench
   * - R24
     - The scatter's ready is registered from the packers' next state, so
       appends and batch ends come only while at most one slot of a packer
       is closed, and no append shares a cycle with a batch end. The third
       slot then never closes a word or an end, and its count, end and error
       registers in each of the 48 packers are never used. The mutant run
       of the stall case leaves them as survivors.
     - Low
     - Not a fault: the registers are needed. With them removed (commit
       59ffd0e), the top-level bench still passed 12 of 12 runs, but the
       back-end unit testbench failed its random phase with 7 errors, each
       a batch end that reached the third slot and came out as a full word
       (for example stream 7 at cycle 1,766, count 16 where 6 and an end
       were due). The premise above holds only for the traffic of the
       top-level bench. The registers are back (commit c3b68b0), and
       the RTL is that of the freeze again.
     - The random phase of the back-end unit testbench (``make
       unit-backend``), which fails without the registers; the spill phase
       of ``+test=stall`` (``+test=stall_spill`` alone), in which the third
       slot of every walker stream's packer takes a batch end
   * - R25
     - No run holds more than two entries in the descriptor queue, and the
       descriptor hold needs about 200 bytes between the walker and the
       header's capture, where the two stages hold 8 beats. The third entry
       (91 flops a lane) may never be filled from the ports.
     - Low
     - Confirmed for record descriptors, and the third entry stays. Since
       commit 3ca7da1 the queue also carries one end marker a batch, which
       takes the third entry for a few cycles at some batch ends. Three
       record descriptors at cycle t need the newest record captured by
       t - 3 while the walker's store still holds the descriptor of the
       record two before the queue's head. The store takes a descriptor only
       while it holds fewer than two, pops one a cycle after it has room,
       and the walker frees one only when the record's tags or the next
       record open.
       Three whole records of at least 36 bytes and bytes 0 to 23 of the
       newest, 132 bytes, would then lie between the walker's current beat
       and the header's input. In a cycle that takes a beat, the three
       header stages, the walker's input queue of two and its three stages
       hold at most seven beats, because the last header stage moves only
       while that queue has room, so byte 23 lands at most 127 bytes past
       the start of the walker's beat. The figure of about 200 bytes above
       was too high, and the margin is 4 bytes. The argument is by hand and
       has not been run through a formal tool. The queue case reaches two
       record descriptors and the 127-byte limit on all eight lanes, and
       three entries in all only with a marker among them (3 times a lane).
     - ``make unit-lane-queue``, the queue case of ``make unit-lane``, which
       fails on three record descriptors, on a capture more than 3 records
       or 7 beats ahead of the walker and on a run short of two entries or
       127 bytes; ``+test=stall`` (two entries with pops)
   * - R26
     - Each collar keeps its own sticky fail bit, and the fail registers are
       loaded only at the end of the MBIST run. A collar that decodes the
       wrong macro step therefore fails the same macro and passes the same
       run, so the MBIST result cannot show a collar's select fault.
     - Low
     - Open. A diagnosis of the failing step is not a requirement of the
       Specification, so the result register is left as it is.
     - ``+test=mbist``, ``+test=stuck``, and the steps phase of
       ``+test=stuck_all`` (``+test=stuck_steps`` alone), which sticks a bit
       in each macro only while its own step runs (even lanes) or only while
       the other steps run (odd lanes), so that a collar that tests its
       macro in another step changes the result
   * - R27
     - A lane stops for good after some malformed records: sections or a
       tag value that run past the record end, a ``block_size`` under 32,
       or a batch that ends inside a record before its byte 24. The
       walker's drop state ended a batch only when its segment reached the
       end of the last beat, and a header end whose record had no
       descriptor waited for one without limit.
     - High
     - Fixed in commit 3ca7da1: the drop state ends the batch on any last
       beat, and an end marker behind each batch's last descriptor tells
       the walker that no descriptor comes.
     - The sweep phase of ``+test=malformed`` (``+test=malformed_sweep``
       alone; every fault kind at every record offset
       and 0 to 5 beats from the batch end; 96 of 1,155 batches fail on the
       RTL of c0bc032)
   * - R28
     - A bad descriptor cleared the POS and MATE queues and the header's
       FIXED parts, so the record just before a malformed one lost its POS
       bytes (and could lose MATE and the last 4 FIXED bytes).
     - High
     - Fixed in commit 3ca7da1: a bad descriptor only stops later captures.
     - The prefix phase of ``+test=malformed`` (``+test=malformed_prefix``
       alone; six drain patterns; the POS bytes of the
       record before the fault are lost in 25 of 321 batches a pass on the
       RTL of c0bc032)
   * - R29
     - Every batch end cost 8 to 10 cycles beyond the throughput rule,
       because the header closed its input from a last beat to the batch
       end and the pipeline then refilled.
     - Medium
     - Fixed in commit 3ca7da1: the header and the walker take the next
       batch while a batch ends, and the walker steps on into it in the
       cycle that ends the batch.
     - ``+test=workload`` with one-record batches (30.83 cycles a record
       and 25 beyond the rule on the RTL of c0bc032, 24.21 and none on
       3ca7da1)
   * - R30
     - Every named mode held ``scan_en`` constant, so no sign-off mode
       timed ``scan_en`` to the scan enables and clock-gate test enables.
     - Medium
     - Fixed in commit 3ca7da1: shift leaves ``scan_en`` free and times it
       with the 4 ns scan budget, setup and hold.
     - Sign-off of both levels in shift, and flat timing in shift
   * - R31
     - After a batch end the walker flushes its descriptor store up to that
       batch's end marker with a single flag, which counts no markers. If
       the next batch ended before the flush is through, its own marker
       would stay in the store, and every later batch would lose its first
       record until reset.
     - High
     - Fixed in commit 7e0b331, which counts the batch ends still to
       flush. On the RTL of 018017c a batch A that ends at a record's header
       end (a 36-byte record, or a record cut at its byte 36) left that
       record's descriptor in the store, and a malformed batch B of one
       beat, which needs no descriptor, ended while the flush was still
       dropping it. The flush stopped at A's marker and left B's, so the
       next batch's first record met B's marker and was dropped as
       malformed, and every later batch read its neighbour's descriptors
       until reset. It failed for a gap of 0 to 3 cycles between A and B,
       and never with B of two beats or more.
     - ``make unit-lane-flush`` (also the last phase of ``make unit-lane``):
       3,264 sequences of A, B of 1 to 48 bytes and two clean batches,
       checked against the reference model. On 018017c 1,064 sequences
       fail, all with B of one beat; on 7e0b331 all pass. It also fails on
       a copy of the walker whose flush stops at any marker.
   * - R32
     - A batch shorter than the lane's pipeline waited for the end of the
       batch before it, so one-record batches cost cycles beyond the
       throughput rule at every batch end. The header captured a record of
       the next batch only once the ending batch's end marker was queued,
       captured at most one, and held the next batch's last beat until the
       batch end. Batch ends then followed one another at the pipeline's
       latency, 12 cycles a batch for one record of 45 bytes whose rule is
       6.
     - Medium
     - Fixed in commit 018017c: the header tags each batch and carries up
       to three whole batches behind the one that ends next. FIXED, POS and
       MATE results are appended only in their own batch's turn, and the
       delta coder forms the POS bytes of later batches ahead of the batch
       ends and forms them again after a flagged one. The scatter holds
       back appends only when a packer has no room for one more
       (Specification, Header results and Batch ends).
     - The short batches phase of ``+test=workload``
       (``+test=short_batches`` alone), which sends eight one-record
       batches of 45 bytes back to back and one-record batches of 3 to 8
       beats in groups of four, with the drain port reading. On the RTL of
       3ca7da1 the 45-byte batches take 78 cycles against a rule of 48, and
       17 of 18 groups of the others go 4 to 11 cycles beyond the rule. On
       the repaired RTL the 45-byte batches take 36 cycles and no group goes
       beyond the rule.
