Yalu-MBU specification
======================

Yalu-MBU is the multicast message batching unit of the graph-analytics NIC. Software sends
tagged updates on a 128-bit valid/ready stream. For each update we look up its multicast
group, walk the group's destination list and append one 64-bit copy of the update to a
batch buffer of every destination endpoint. Batches that are full, or whose age has
expired, leave on a 256-bit valid/ready stream to the transmit pipeline. A four-phase
register port on its own clock loads the tables, sets the configuration and reads the
counters.

The NIC carries four instances, one per fabric port, and everything here is per instance.
The block is built flat as one level, ``yalu_mbu``, in ASAP7 with 21 SRAM macros, about
52,000 cells and a core clock of 943 ps (1.06 GHz). The bit layout of every port, word and
register is in the interface document.

The RTL is frozen at commit a62c733. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Function
--------

Updates and groups
~~~~~~~~~~~~~~~~~~

- An update carries a 24-bit group ID, a 30-bit vertex key, a 2-bit reduction op, a 32-bit
  value and a 16-bit tag. The unit never interprets the key, op or value.
- Each instance serves a window of 512 groups, named by ``GROUP_BASE``. The ingress compares
  group ID [23:9] with ``GROUP_BASE`` at the handshake and stores the result with the
  update. An update outside the window is accepted, dropped and counted as a group miss.
  Because the check is made once, at the handshake, a later change of ``GROUP_BASE`` never
  affects an update that has already been accepted.
- Group ID [8:0] indexes the group table, one 256x64 macro holding two 32-bit descriptors
  per word. A descriptor gives a valid bit, the list's first line and its destination count
  (1 to 4,096).
- A descriptor that is invalid, has a count of 0 or above 4,096, or describes a list that
  would run past line 1,023 is a list error. The update is dropped and counted.

Destinations
~~~~~~~~~~~~

- The adjacency lists are held in four 256x128 macros, 1,024 lines of eight 16-bit entries.
  A list starts on a line boundary. Destination ``i`` is entry ``i mod 8`` of line
  ``first + i / 8``.
- An entry whose bit 15 is clear is skipped, so software can remove a destination without
  repacking the list.
- An entry names an 8-bit endpoint ``e``. Endpoint ``e`` lives in bank ``e[2:0]`` at slot
  ``e[7:3]``, so consecutive endpoints are spread over the eight banks.

Lanes and crossbar
~~~~~~~~~~~~~~~~~~

- The expander reads one line a cycle. It packs the line's valid entries in entry order and
  rotates them onto the lanes that follow the last lane used. At a fan-out of four,
  consecutive updates therefore alternate between lanes 0 to 3 and lanes 4 to 7.
- A lane word is 88 bits: bank, slot and the 80-bit payload (key, op, value, tag).
- Every lane has a six-entry FIFO in the lane column. The expander holds a credit for every
  FIFO entry, so it never pushes into a full FIFO and nothing behind it can stop a line
  half-way. Section `Lane FIFO depth`_ derives the depth.
- The crossbar has one round-robin arbiter per bank over the lanes whose head word names
  that bank. The winner is popped and registered in the bank's stage register beside the
  lane column, and one edge later it is written into the bank's four-entry grant FIFO in
  the bank's channel. The head of that FIFO is the registered lane grant. A head word names
  one bank only, so two banks never pop the same lane.
- The stage register and the FIFO belong to the bank's slice of the crossbar
  (``u_crossbar.g_bank[b]``): ``stage`` and ``stage_valid`` beside the lane column, and
  ``head``, ``second``, ``third``, ``fourth`` with their valid bits, ``head_select``,
  ``second_select`` and ``credit_return`` in the bank's channel.
- The arbiter grants only while its bank holds a credit. The lane column keeps four
  credits per bank (``credits``), one for each place between the arbiter and the bank's
  decision. A grant takes one, and a retire returns it through ``credit_return``, a flop
  in the bank's channel. The arbiter's enable is the test of that count, so it comes from
  a register in the lane column and no wire from the bank's channel reaches the arbiter in
  the cycle of a grant.
- Four credits carry one grant a cycle per bank. A credit taken by the grant at edge 7 of
  the cycle table is returned by the retire decided at edge 9, which ``credit_return``
  holds from that edge and the count takes at edge 10. The credit is thus out for the
  arbitrations at edges 7 to 10, three words are on their way, and the fourth credit is
  free for the next grant. The stage always moves on into the FIFO, and while the bank
  stalls the FIFO's four entries hold every word that has a credit, so the arbiter never
  grants into a full path.

Queue banks
~~~~~~~~~~~

- Each of the eight banks serves 32 endpoints. Each slot has two batch buffers of eight
  64-bit entries {op, key, value}, held in the bank's pair of 256x64 macros.
- Entry ``k`` of buffer ``u`` of slot ``s`` lives in macro ``k[0]`` at word ``{s, u, k[2:1]}``.
  Appends to one slot therefore alternate between the two macros.
- The append decision closes in one cycle from the registered lane grant. In that cycle the
  bank matches the grant's {slot, tag} against its duplicate window, reads the slot's fill
  count and buffer states, and takes one of three outcomes.

  - A duplicate is dropped and counted, and the grant retires. A duplicate is dropped even
    when both buffers of its slot are busy.
  - A stall leaves the grant in place, because the slot's active buffer is sealed or
    draining and both buffers are busy. The cycle counts as a stall cycle.
  - An append writes entry ``k`` (the fill count) into the active buffer, and the fill count
    becomes ``k + 1``. The buffer seals when ``k`` is at least ``LAST_ENTRY`` (7), or when
    the slot's age expires in this cycle.

- The window includes the previous cycle's append and the fill count is updated in the same
  cycle, so back-to-back appends to one slot land in consecutive entries.
- The decision starts from flops. Whenever the grant FIFO can move an entry to its head,
  the bank registers a view of that entry's slot with it: whether the active buffer is
  busy (sealed or draining) or free, which buffer is active, its fill count, whether the
  entry matches the duplicate window and whether the age visit falls on its slot. The view
  is read a cycle ahead from the entry behind the head, which is the stage word while the
  FIFO holds only the head.
- The view takes the events of that cycle on the entry's slot from the decision itself,
  not from the slot registers: an append to the same slot (back-to-back appends to one
  endpoint), a seal by size or by age that turns the slot to its other buffer, a release
  of either buffer, and the window's shift and expiry. The expiry is that of both the load
  cycle and the decision cycle, since the timebase tells a cycle ahead when the tick falls.
  A take turns a sealed buffer into a
  draining one, which the view does not need to tell apart. A head that stays is stalled,
  so only a release can change its view.
- The view also registers the outcome that reaches the slots: the seal term (by size, the
  fill count against ``LAST_ENTRY``, or by age) and an append enable for each slot, set for
  the head's slot when the head will append. The grant's slot is decoded to one-hot when
  the grant is registered, and the age expiry is registered with the visit lookahead. The
  slots' next state therefore starts from flops, and the append, the retire and the write
  register are one or two gates from them.
- A sealed buffer joins the bank's sealed list, and the slot's other buffer becomes the
  active one. While that buffer is still sealed or draining, appends to the slot stall.
- The write is registered beside the macro and reaches it one edge later. Each macro is
  arbitrated on its own. The pending append write wins its macro, and a drain read takes
  whichever macro the write leaves free.

Egress
~~~~~~

- Egress engine ``r`` serves banks ``2r`` and ``2r + 1`` (bank row ``r``). Each engine holds
  three batches (``ENGINE_BUFFERS``) and takes the next sealed batch whenever one of its
  buffers is free, into the lowest-numbered free buffer. It can therefore load one or two
  batches while another waits for the output.
- An engine keeps the order in which its buffers were taken, one bit for each pair of
  buffers. A bank drains its batches one after another, so an arriving entry is written into
  the oldest buffer that is still loading a batch of that bank.
- A bank offers its sealed buffers in seal order per slot. Between slots it serves first,
  round robin, the slots whose active buffer is at least half full or is blocked (sealed or
  draining). A sealed batch therefore rarely holds up the next append to its slot: without
  this priority the sustained workload lost about one update in 200 to stalled grants (run
  R03). After three such priority offers in a row, the next offer goes round robin over
  every slot with a sealed batch, with a pointer of its own. A sealed batch is therefore
  offered within 128 offers of its bank, however busy the other slots are. The Murphi model
  of the append pipeline found that the priority alone could hold a sealed batch back for
  good while one slot of the same bank stayed half full (run R06). An offer that alternated
  the two kinds cost the workload one update in 2,000. The bank offers the next batch as
  soon as the current drain has issued its last read, and frees a buffer at that read.
- The output picks among the engines that hold a complete batch in two classes. Engines
  with a bank that offered a sealed batch in the cycle before go first, round robin among
  them, and the other engines follow, round robin too. A backlogged row thus frees its
  buffers as fast as its banks allow, and the ready batches of the other rows stay behind as
  a reserve for the output (section Throughput).
- Inside an engine the oldest complete batch goes first, so two batches of one slot leave in
  seal order. The output sends each batch's beats back to back. A beat carries four
  entries, so a full batch is two beats.
- Order between endpoints is free. Order between two updates to one endpoint is free too,
  because their copies can travel on different lanes and one lane can wait behind another
  bank (R13). The reference model compares each endpoint's entries as a set.

Register port and tables
~~~~~~~~~~~~~~~~~~~~~~~~

- ``CONTROL``, ``GROUP_BASE`` and ``AGE_LIMIT`` live in the reg_clk domain. ``CONTROL`` bit 0
  (ENABLE) crosses to the ingress through a synchronizer. ``GROUP_BASE`` and ``AGE_LIMIT``
  reach shadow registers in the core through a load handshake that the register side
  repeats as long as it is out of reset, so the shadows are reloaded after a reset of
  either domain.
- A write to ``GROUP_BASE`` or ``AGE_LIMIT`` is acknowledged only after a load that started
  after the write has completed in the core. Software that writes ``GROUP_BASE`` and then
  sets ENABLE therefore never opens the ingress on the old window (S4).
- A table access takes its macro in the stage that owns it. A group table access holds the
  lookup stage, for one cycle on a read and two on a write, which is a read-modify-write of
  the 64-bit word. An adjacency access holds the expander between two line reads, for one
  cycle or two. A list walk never shares a cycle with a table access (R8).

Units
-----

Data moves west to east through these units, one module per file.

================  ==========================  ==================================================
Unit              Instance                    Job
================  ==========================  ==================================================
``ingress``       ``u_ingress``               two-entry skid buffer, group window check, update
                                              and miss counters
``group_lookup``  ``u_group_lookup``          group table macro ``u_table``, descriptor check,
                                              list error counter
``expander``      ``u_expander``              adjacency macros ``u_adjacency_0`` to ``3``,
                                              line walk, rotation, lane credits
``lane_fifo``     ``g_lane[l].u_lane_fifo``   six entries of 88 bits, each behind its own
                                              clock gate
``crossbar``      ``u_crossbar``              per bank a round-robin arbiter, a
                                              ``NUM_LANES``:1 multiplexer, a stage register,
                                              a four-entry grant FIFO and four credits
``queue_bank``    ``g_bank[b].u_bank``        append loop, duplicate window, slot state, age
                                              seal, sealed list, drain reads, macros
                                              ``u_queue_0`` and ``u_queue_1``, five counters
``egress``        ``u_egress``                four drain engines of three batches each,
                                              output stage, three counters
``reg_port``      ``u_reg_port``              reg_clk side of the register port,
                                              configuration registers, load handshake
``core_access``   ``u_core_access``           core side of the register port, shadows, table
                                              and counter access
================  ==========================  ==================================================

Memories
~~~~~~~~

All 21 macros are the kit's single-port ``fakeram_256x64`` (16.72 x 42 um) and
``fakeram_256x128`` (16.72 x 84 um), each behind a wrapper (``sram_256x64``,
``sram_256x128``). They have no write mask, so a partial write is a read-modify-write, and
their pins are all on M4 along one edge.

=====================================  ========  =====  ==================================
Use                                    Macro     Count  Instances
=====================================  ========  =====  ==================================
group table, 512 descriptors           256x64    1      ``u_group_lookup/u_table``
adjacency lists, 1,024 lines           256x128   4      ``u_expander/u_adjacency_0`` to
                                                        ``3``
batch buffers, two per bank            256x64    16     ``g_bank[b].u_bank/u_queue_0``
                                                        and ``u_queue_1``
=====================================  ========  =====  ==================================

Cycle table
-----------

Edges are core_clk rising edges counted from the ingress handshake, without contention.

====  ==========================================================================
Edge  Step
====  ==========================================================================
0     ingress handshake, update registered with its window check
1     group table address sampled by the macro
2     descriptor registered and checked
3     adjacency address sampled by the macro, one credit taken on every lane
4     line registered with the mask of entries inside the count and with bit 15 set
5     lane words rotated and registered for the run to the lane column, unused
      credits returned
6     lane FIFOs written (an empty FIFO shows the new head at once)
7     arbitration on the heads, entry popped, grant registered in the stage beside the
      lane column
8     stage written into the grant FIFO in the bank's channel (an empty FIFO shows it
      as the registered lane grant at once), with the view of its slot
9     append decided, write registered beside the macro
10    entry written into the queue macro
====  ==========================================================================

The first destination is written at edge 10, exactly at the requirement of ten. The stage
takes the edge that the table had in hand. Without it one cycle arbitrated in the lane
column, popped the lane FIFO and loaded the grant FIFO in the bank's channel, with the
FIFO's room in that channel enabling the arbiter, and run R24 missed setup by 146.1 ps at
SS on that cycle (``second_valid`` to ``head`` through five slew repeaters). The testbench
checks the decision edge exactly (test=age_phase, ``APPEND_LATENCY`` of 9).

Throughput
----------

The sustained rate is one update a cycle at a fan-out of four. That is four appends a cycle,
half an append a cycle for each bank and each lane, and four entries a cycle out of egress.
An egress beat carries four entries, so with full batches the output runs exactly at its
capacity and has no spare cycle. A gap in the output stream is a beat that is lost for good.
The egress idle counter counts one cycle for each gap that a complete batch ends: the cycle
in which the batch waits in the pick register while ``out_valid`` is still low.

Full-rate bound (R14). One update a cycle at a fan-out of four needs lists that start on a
line, destinations spread over the banks, and:

- each endpoint receiving at most one append every two cycles, and
- each bank row receiving at most one append a cycle on average.

An endpoint that receives an append every cycle keeps each of its two macros busy every
other cycle, so its sealed buffer drains no faster than the other one fills, and the slot
stalls. A bank row above one append a cycle on average needs its engine to take more than
one batch every eight cycles, while its reads share the two banks' macros with those
appends, so the engine falls behind and the banks stall. A stream to one hot group breaks
the first condition and runs below one update a cycle (test=hot_group). The README repeats
this bound.

A burst of full lines passes at eight destinations a cycle while no slot receives more
entries than its two buffers hold. test=burst sends such a burst, 512 lines over 32 groups,
each line naming one slot in every bank. A long burst of random full lines stalls once a
slot has both buffers sealed.

The workload run (test=workload) programs 64 groups. Each group's list names four endpoints
in four different banks. Groups 2k and 2k + 1 share one shuffled order of the eight banks,
four banks each, and every bank hands out its 32 slots in a shuffled order, so each
endpoint belongs to exactly one group. ``AGE_LIMIT`` is 0x0800 (L = 64), ``in_valid`` and
``out_ready`` are held high, and each update names a group drawn at random. The window
starts 3,000 cycles after the traffic and lasts 16,384 cycles. The run prints ``FIGURE
updates_per_cycle X``, the handshakes in the window over its cycles, and reads the egress
idle counter over the register port at both ends of the window. It fails unless the rate is
at least 1.0 and the counter has not moved. The seed decides the shuffles and the draws.
The specification's limit for this figure is at least 1.0.

The table gives the readings of seeds 1 to 18 (the binary of ``make sim`` at commit
7a4ac19, run by hand with ``+seed=N``; seed 1 is the testbench's own). They are readings,
not bounds of the workload: the idle counter moves on 9 of the 18 seeds, so the run passes
with seed 1 and fails on those nine. The gaps are gaps of supply, described below.

============================  ======================  ======
Figure                        Seeds 1 to 18           Seed 1
============================  ======================  ======
``updates_per_cycle``         1.0000 on every seed    1.0000
egress idle counter moves by  0 to 6                  0
============================  ======================  ======

The figures are those of seeds 1 to 18. On other seeds a window can read less than 1.0 and
the counter can move by more than 6 (0.9989 and 9 at worst over 480 seeds). The input runs
at exactly the output's capacity, so a random draw can leave the output without a sealed
batch, or a slot with both buffers sealed, for a few cycles; no entry is lost.

With two buffers per engine the unit did not meet the idle counter's part of this check.
In ``make sim`` (seed 1) test=workload reached 1.0000, and the counter moved by 10 in the
window, so the run failed. A probe in a scratch copy of the RTL, which was not committed,
found the output empty in 14 cycles of the window, in 10 gaps, with 16,370 beats sent for
16,384 updates. In every gap one to five banks offered a sealed batch, while at least six of
the eight engine buffers were being taken or loaded. These were beats lost to the engines'
buffer turnaround (section ECO revision). The banks absorbed them within the window but not
for long: the same run with a window of 262,144 cycles, in a scratch copy of the testbench,
reached 0.9996 updates a cycle, with 76 gaps and 262,023 beats for 262,049 updates.

Each engine now holds three buffers (section `Egress buffering`_), and the output gives
engines whose banks offer a batch the first turn (section Egress). With both, test=workload
passes in ``make sim`` (seed 1), but five of the seeds 1 to 8 still move the counter. The
16,384-cycle rows come from the binary that ``make sim`` builds, seed 1 in ``make sim`` itself
and the other seeds run by hand with ``+seed=N``. The round-robin column of three buffers is
the same binary built before the pick changed. The long window is the scratch copy of the
testbench above, with its window set to 262,144 cycles, built on the same RTL.

==================================  ===========  ============  ============
test=workload                       Two buffers  Three         Three
                                    round robin  round robin   offer first
==================================  ===========  ============  ============
seed 1, idle counter moves by       10           1             0
seed 2, idle counter moves by       8            1             0
seed 3, idle counter moves by       9            5             1
seed 4, idle counter moves by       9            2             1
seed 5, idle counter moves by       not run      5             4
seed 6, idle counter moves by       not run      3             1
seed 7, idle counter moves by       not run      2             1
seed 8, idle counter moves by       not run      1             0
seed 1, beats for 16,384 updates    16,370       16,381        16,384
seed 1, 262,144 cycles, gaps        76           8             3
seed 1, 262,144 cycles, rate        0.9996       1.0000        1.0000
==================================  ===========  ============  ============

Both long windows took 262,144 updates, and sent 262,119 beats with the round robin and
262,120 with the offer first. We chose the class rule by the runs below, in a scratch copy
of the RTL that selected the rule at run time, which was not committed. For the round robin
and the registered offer, the copy gave the same counts as the committed RTL. Each rule puts
its class first and keeps the round robin inside and after it.

==========================================  ======================  ====  ===========
Engines that go first                       Seeds 1 to 8            Sum   262,144
                                                                          cycles, gaps
==========================================  ======================  ====  ===========
none (round robin)                          1 1 5 2 5 3 2 1         20    8
a bank offered a batch, registered          0 0 1 1 4 1 1 0         8     3
a bank offers a batch, not registered       0 0 1 1 4 1 1 0         8     not run
no free buffer                              0 0 1 1 4 2 1 0         9     not run
a bank offered and no free buffer           0 0 1 1 4 1 1 0         8     4
a bank offered or no free buffer            0 0 1 1 4 2 1 0         9     3
a bank offered or two batches ready         0 0 1 2 4 1 1 0         9     not run
two batches ready                           1 0 1 3 5 2 1 0         13    not run
==========================================  ======================  ====  ===========

The registered offer is the simplest rule with the best counts. It uses no signal from
the engines, and the register costs nothing against the unregistered offer. The rule with
"or no free buffer" also lost one update in its long window (262,143 for 262,144).

The first class holds back the complete batches of the other engines, which is the reserve
it is meant to keep, so they wait longer for their turn. A probe on the wait of each
complete batch for its pick, in a scratch build that was not committed, read a longest wait
of 45 to 56 cycles over test=workload's seeds 1 to 8 with the offer first, against 14 to 15
with the round robin. The pick gives no bound on this wait while other engines keep
offering. The idle-egress latency is unchanged (test=age). From the age seal decision to
the first beat it takes 9 cycles for one or two entries, one more for each further two.

The gaps that remain are of another kind than those the pick removed. Before each of the
eight remaining gaps of seeds 3 to 7, the engines had a free buffer and nothing on offer in
32 to 64 of their 64 engine cycles, and the banks held 0 to 18 sealed batches, 9 or fewer in
all but one gap. In seed 7 and in the three gaps of the long window, which fall between
cycles 51,621 and 51,646 and hold 24 empty cycles, no bank held a sealed batch at the gap,
and in the 16 cycles before it the engines had a free buffer and nothing on offer in 54 to
64 of their 64 engine cycles. The output had then sent everything that was sealed. In seed 6
the banks offered two batches in the 15 cycles before a burst of seals while the output sent
its ready batches, and the batches of the burst were still loading when it ran dry.

We read these as gaps of supply, which no pick can remove. With full batches the unit takes
four entries a cycle and sends four a cycle, so while neither the input nor the output
stops, the entries in flight, in open buffers and sealed or in egress stay about constant in
sum. The fill of the open buffers wanders with the random order of the groups, and when it
peaks, nothing is left sealed. Each gap raises the constant by the entries that the output
did not send, so the gaps thin out as a run goes on. In the long window every gap but one of
the round-robin run, and all three of the offer-first run, fall before cycle 51,652. A
window that starts 3,000 cycles after the traffic can still meet such a gap, and seeds 3 to
7 do. Closing them would need more seals early in a run, which is outside egress.

Lane FIFO depth
---------------

A credit is taken at the line's address sample (edge 3), one on every lane, before the
line's valid bits are known. When the words are rotated and registered (edge 5), the credit
of every lane that gets no word is returned. A lane that does get a word has its credit back
after the pop. The pop (edge 7 at the earliest) is registered on its way to the expander
and adds to the count at edge 8. The check that every lane holds a credit is itself a
register, so the returned credit can be taken again at the sample of edge 9.

- A credit whose lane gets a word is out for the samples at edges 3 to 8, six in all. Six
  entries therefore carry exactly one word per lane per cycle, with nothing to spare. Four
  carry at most 0.67 (R10, which counted five samples, found 0.8).
- A credit whose lane gets no word is back in the count at edge 5, so it is out for the
  samples at edges 3, 4 and 5 only.
- At a fan-out of four each lane gets a word from every second line and has on average
  0.5 x 6 + 0.5 x 3 = 4.5 credits out, well within six.
- At the burst rate every lane has six credits out. A burst runs at one word per lane per
  cycle as long as no head loses an arbitration round, and each lost round costs one
  sample.
- Counting the registered pop directly in the check would shorten the loop to five samples
  and leave one entry of slack for bursts.

Taking a credit on every lane, and returning the unused ones early, is what keeps the count
exact (S1). Taking credits only for the lanes that the line will use is not possible at
edge 3, because the valid bits and the start lane (which depends on the previous lines'
valid bits) are known only at edges 4 and 5. A credit that is never returned leaks, and
at one leak per line the expander stops for good within 48 lines.

A FIFO entry is occupied only between its write and its pop, a part of the interval that
its credit covers, so a FIFO can never overflow.

Egress buffering
----------------

At a fan-out of four each bank row receives one append a cycle, so each engine must send
one full batch every eight cycles. The four engines share one beat a cycle, so that is also
each engine's share of the output. Moving one batch out of a bank takes these steps.

- Four reads on each macro of the pair, in cycles that the appends leave free. Each macro
  takes one append every four cycles at this rate, so the four reads take about five cycles.
- Two to three cycles from the last read to the entry registered in the egress zone.
- Two beats at the output, after a wait for its turn among the four engines.

With one batch at a time these steps add to more than eight cycles, and cycle models gave
0.77 to 0.94 updates a cycle (R1). With two batches per engine, the reads of the next batch
overlap the wait and the beats of the current one, so each engine needs only the larger of
the two, which fits in eight cycles. The plan therefore gave each engine two batches,
2 x 8 x 64 = 1,024 bits, 4,096 for the four.

Egress holds three batches per engine, 3 x 8 x 64 = 1,536 bits, 6,144 for the four. The
plan's count covers an engine's work per batch but not the time that a buffer is held. A
buffer is in use from its take until its batch leaves for the output stage, at least seven
cycles per batch (section ECO revision), and longer when its reads meet appends or its
batch waits for its turn at the output. Two buffers met one batch every eight cycles on
average, but not when the sealed batches gathered in a few rows, and the output then lost
beats at the sustained rate (section Throughput). They also held the small-batch mode, which
needs a batch every four cycles, to 0.9118 updates a cycle. The third buffer takes egress
from 6,317 to 8,461 flops (2,048 of the new ones hold entries) and from 64 to 96 entry clock
gates, counted in a generic Yosys mapping of egress alone. No layout has been built with it.

A buffer is freed when its last read is issued, not when the batch leaves, so the slot can
fill it again without waiting for the output.

The time from a seal to the batch's last beat with ``out_ready`` held high is not fixed
here. It is measured by the workload run (see `Figures from runs`_).

Age seal
--------

A slot's active buffer ages from its first append. ``AGE_LIMIT`` is given in core cycles and
only its bits [12:5] are used, ``L = AGE_LIMIT[12:5]``. The age is counted by a free-running
5-bit phase shared in the bank and an 8-bit counter per slot.

- The phase visits slot ``s`` when it equals ``s``, once every 32 cycles.
- The first append to a buffer (entry 0) clears the slot's counter. A visit to a slot whose
  active buffer is filling increments the counter, which saturates at 255.
- When the counter, after its increment, is at least ``L`` and ``L`` is not 0, the buffer is
  sealed by age in that cycle. This happens whether or not an append to the slot is decided
  in the same cycle. Such an append lands in the buffer and is part of the aged batch.
- A seal that both the full and the age terms ask for counts as a full seal, and the batch
  is not marked aged.

With ``AGE_LIMIT = 32L`` the seal decision falls 32L - 31 to 32L cycles after the decision
cycle of the buffer's first append. ``L = 0`` disables the age seal, and so do values of
``AGE_LIMIT`` below 32. The reset value 0x1000 gives ``L = 128``, a seal 4,065 to 4,096 cycles
after the first append. The longest setting, ``L = 255``, gives 8,129 to 8,160 cycles. The
testbench checks both ends of the window (test=age).

The core's internal reset clears the phase, and ``reg_rst_n`` does not reach it. Counting as
edge 1 the first ``core_clk`` edge that samples ``core_rst_n`` high, every bank visits slot
``s`` at edges 5 + s + 32k, so the first seal after a reset falls at a known edge of its
window: an append to slot ``s`` decided at edge ``n`` seals by age at the first of these
edges after ``n``, plus 32(L - 1) (test=age_phase).

The seal compares "at least", so a buffer whose counter already passes a newly loaded, lower
``L`` seals at its next visit. The bank compares the next visit's counter with ``L`` one
cycle ahead and corrects the result for an append to that slot in between, so a new ``L``
counts from the visit after next. The corrected expiry is registered, and the decision
reads it from that flop.

Duplicate window
----------------

Each bank keeps a window of its last eight appends, each as {slot, tag}, the previous
cycle's append included. A grant that matches a valid entry is a duplicate. Dropped
duplicates do not enter the window. The match is made a cycle ahead, for the entry behind
the head, against the window as that cycle's append and expiry leave it (section
`Queue banks`_).

Entries expire by a shared tick every 1,024 cycles. A tick marks every entry old and
removes the entries that were already old, so an entry lives between 1,024 and 2,048 cycles
(S3). An entry also leaves the window when eight newer appends of the bank have pushed it
out. The interface document gives the outcome that this produces at the window's edge.

Tag reuse. The window compares only {slot, tag}, so a different update that reuses a tag
for the same endpoint within the window is dropped as a duplicate. Software must therefore
not send two different updates with one tag to one endpoint less than 2,048 core cycles
apart at their appends. Tags numbered in sequence satisfy this with a wide margin. A tag
comes back after 65,536 updates, and fewer than a hundred updates fit between the ingress
and the banks. So at least 65,000 updates, one a cycle at most, enter between the earlier
copy's append and the later update's handshake.

Clocks and crossings
--------------------

``core_clk`` (943 ps) and ``reg_clk`` (4 ns) are asynchronous. Only the register port and
the configuration cross between them.

================================================  ===========  ================================
Signal                                            Direction    Crossing
================================================  ===========  ================================
``xfer_req``, ``load_req``, ``control_enable``    reg to core  three-stage synchronizer
``xfer_ack``, ``load_ack``                        core to reg  two-stage synchronizer
``xfer_addr``, ``xfer_write``, ``xfer_wdata``     reg to core  none, held while ``xfer_req`` is
                                                               high
``load_group_base``, ``load_age_limit``           reg to core  none, held while ``load_req`` is
                                                               high
``xfer_rdata``                                    core to reg  none, held while ``xfer_ack`` is
                                                               high
================================================  ===========  ================================

- Request and acknowledge are level flags. Each side starts a new transfer only when it sees
  the other side's flag low.
- The held address, write data and read data registers have no reset. They load only when a
  transfer starts (address, data) or completes (read data), so a reset of either side never
  changes what the other side is reading.
- The register side captures the read data on its synchronized acknowledge, at least two
  reg_clk edges after the core has loaded it.
- We use three stages into core_clk because its period at the slow corner leaves little
  settling time per stage, and two into reg_clk. Every synchronizer is an instance of the
  ``synchronizer`` wrapper, and its flops have no reset. Where a synchronized value matters
  during reset, its output is ANDed with the destination's internal reset.
- The held buses are bounded by ``set_max_delay -ignore_clock_latency`` of one destination
  period, with ``set_false_path -hold``. The flag that qualifies them passes at least two
  destination edges later, so one period is enough. There are no clock groups, no
  multicycle paths and no false paths inside one clock.

Resets
------

Structure
~~~~~~~~~

Each domain has one ``reset_synchronizer``. Its two flops with an asynchronous clear
(``DFFASRHQNx1``) fall with the pin and release on the domain's clock. Their output,
replaced by the pin itself when ``scan_mode`` is high, drives only the port gates:
``in_ready`` and ``out_valid`` for the core, ``reg_ack`` for the register side. It then
passes through two ordinary flops to give the domain's internal reset, which is the
synchronous reset of every other flop and the override of every clock gate (S2). Every flop
of a domain therefore takes its reset at one timed edge, and a table write is either issued
from a consistent set of registers or not at all.

In the core domain the second retiming flop is one copy for each group of loads, all fed by
the first. Each copy drives the synchronous resets and clock-gate overrides of its own group
and nothing else, so it can be placed beside that group and its net stays short. The copies
are marked to be kept, because synthesis would otherwise merge flops with equal inputs back
into one. Copy k is the flop ``g_copy[k].retime_2`` of ``u_core_reset``. The register side
has a single consumer and keeps one flop.

=====  ========================================
Copy   Loads
=====  ========================================
0      core access
1      ingress
2      group lookup
3      expander
4      crossbar
5      egress output stage and counters
6-13   lane FIFOs 0 to 7, one copy each
14-21  queue banks 0 to 7, one copy each
22-25  egress engines 0 to 3, one copy each
=====  ========================================

All copies switch at the same edge, and in both domains the internal reset ends four edges
after the pin rises.

The ports close as soon as the pin falls and stay closed until their own registers, which
are held in reset, assert them again after the internal reset has ended. No port completes
a transfer at an edge where the logic behind it is in reset (R9).

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 8 cycles of its own domain's clock, with that clock
running. The testbench uses exactly this length, except in its probe of the core's release
edge, which holds ``core_rst_n`` longer so that the shadow-load handshake stops first.

=====================================================================  ========  =======
Step                                                                   core_clk  reg_clk
=====================================================================  ========  =======
reset synchronizer, two stages                                         2         2
retiming flops to the internal reset                                   2         2
clock gate latch, which must pass the override before the reset edge   1         1
flush of the data synchronizers                                        3         2
minimum length, one figure for both domains                            8         8
=====================================================================  ========  =======

We count the steps in series. The asynchronous clear acts without an edge, and the internal
reset stays low for four more edges after the pin rises, so the figure holds margin.

The other side's longest access does not have to fit in this length. Each side restarts
from the levels that it sees after its reset, the held registers are never cleared, and the
core drops a transfer whose request falls while it works on it.

- The core copies the address, direction and write data when it accepts a request, and it
  accepts one only when it is out of reset, idle, has loaded its shadows and sees its own
  acknowledge low.
- If the request falls while the core performs the access, the core finishes the access
  but gives no acknowledge. A table write is then complete at its own address.
- After a core reset, the core sees ``xfer_req`` still high and its acknowledge low, and
  performs the access again from the held address and data. A write is performed a second
  time with the same data, so the table ends in the same state. A read returns fresh data.
- If the register side had already taken the acknowledge just before the core's reset, the
  repeat is a stale one. The register side's request then stays low for at least two
  reg_clk cycles (8 ns) before the next access, while it completes the handshake with the
  requester, so the core sees it fall and drops the repeat without an acknowledge.
- After a register-side reset, the request stays low for at least 36 ns before the next
  access can start. The core finishes any access that it had accepted without an
  acknowledge, and the register side starts the next one only when it sees the acknowledge
  low. A late acknowledge therefore never answers
  a later access.

Core reset alone
~~~~~~~~~~~~~~~~

- ``in_ready`` and ``out_valid`` fall at once.
- The pipeline, lane FIFOs, credits, grant FIFOs, batch state, duplicate windows, egress,
  counters, shadows and the loaded flag are cleared. Updates in flight are lost.
- Table contents are kept.
- Register accesses that need the core wait with ``reg_ack`` low until the core is out of
  reset and has loaded its shadows. Configuration accesses go on, apart from writes to
  ``GROUP_BASE`` and ``AGE_LIMIT``, which wait for their load.
- After the reset the core keeps the ingress closed until the first shadow load has
  completed, so it never checks an update against a cleared ``GROUP_BASE`` (R3).

A core reset that cuts a batch. When a reset arrives after a batch's first beat,
``out_valid`` falls at once and no beat with ``out_last`` follows. The batch is lost. The
transmit pipeline must discard any batch that it has open when ``core_rst_n`` is asserted.
The first beat after the reset starts a new batch.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``reg_ack`` falls at once. ``CONTROL``, ``GROUP_BASE`` and ``AGE_LIMIT`` return to their
  reset values, so ENABLE is 0.
- The ingress closes once ENABLE has crossed, within the bound that the interface document
  gives for ``CONTROL``. Everything accepted before is still delivered.
- Accepted updates keep the window check made at their handshake. When the register side
  reloads the shadows with the reset values, only ``AGE_LIMIT`` affects them. Buffers still
  filling then age by the default ``L = 128`` (S5).
- An access that the core had already accepted completes at its held address.

Both resets
~~~~~~~~~~~

Both resets together, overlapping or in either order, return the unit to its power-up
state except for the tables. After both have ended the register side loads the default
shadows, the core marks them loaded, and the ingress stays closed until software sets
ENABLE. The testbench applies both at the minimum length from a random state and in each
cycle of a register transfer (test=reset_xfer).

Shadow load bound. The core has loaded its shadows within 12 ``reg_clk`` cycles of the later
release. We take ``reg_clk`` at 4.0 ns and ``core_clk`` at 0.943 ns. A crossing into the
core is seen within four core edges (three stages and one edge that may miss), and one into
the register side within three reg edges. The worst case is a core release while a load
request is already up. The core then serves that request without marking it loaded, since
it did not see it rise after the reset, and one more full handshake follows. The core's
internal reset ends four edges after its pin, and the core acknowledges one edge later (6
core cycles). The acknowledge crosses and drops the request (4 reg cycles). The core sees
the drop and lowers the acknowledge, which crosses so that the request rises again (5 reg
cycles), and the core loads one edge after seeing it (5 core cycles). That sums to 9 reg
cycles and 11 core cycles, 46.4 ns or 11.6 ``reg_clk`` cycles. After a register-port
release the request rises at the fifth reg edge and loads within 6.2 cycles.

Clock gating
------------

Clock gates are instances of the ``clock_gate`` wrapper around the kit's ICG cell. The
wrapper ORs the domain's internal reset into the enable, so gated flops see their
synchronous reset (R4), and ``scan_en`` drives the test enable. We gate these groups.

- each lane FIFO entry
- groups of slot state in each bank
- SRAM write holding registers
- egress batch buffers
- the configuration shadows

Counters and control state are not gated.

A gate that opens more often than it must changes power, not function, wherever every
flop behind it also has a load condition of its own. The slot-state gates are such a case.
A group's gate opens on a grant to one of its slots, and every load of a slot's state
already needs a condition on that slot. Sign-off's control mutant that holds the group
compare of ``group_enable`` at 1 therefore survives every bench run. Run in lockstep with
the real RTL through the fourteen bench runs (test=workload up to its failing check),
with the gate opening on 9,593 more edges in test=workload alone, it gave no difference at
any port and none in any bank's slot state. That lockstep run was a scratch build, not a
project check.
No port-level test can catch it, and sign-off's own proof of it did not finish.

Clock tree
----------

Every ``core_clk`` sink takes its clock from one register tree: free registers, the
registers behind clock gates and the SRAM clock pins arrive together. The tree builder
sees the free registers alone. Clock gates and SRAM clock pins are taken off the clock
nets before it runs and joined to its tree afterwards.

- Each RTL clock gate is cloned by location. Its registers are sorted into columns by x
  and runs by y, with as many columns as the registers' spread across and along the rows
  calls for, and each cluster of at most 12 registers gets its own ``ICGx5`` at its
  centre, with no buffer below it. A cluster is at most 40 um wide plus high, and a gate
  whose clusters come out wider is split into more of them.
- The gates nearest one leaf buffer are driven from new buffers of the tree's kind, eight
  gates at most each, in clusters by place with the same 40 um bound as the registers'.
  Shared out in runs sorted by x, one gate buffer of R19 drove gates 51 um apart in y, and
  its net gave the worst clock slew and the latest sinks of that run. These gate buffers
  take their clock from gate feeds, one buffer of the tree's kind for at most six of them,
  clustered the same way and placed beside the driver of the net above that
  leaf buffer's feed and hung on the net that feeds it. Feed, gate buffer and gate thus
  stand where the builder's driver, feed driver and leaf buffer stand, and the builder's
  nets keep the loads that it sized them for. The gate's enable is captured one buffer
  ahead of the registers that launch it.
- Each SRAM clock pin gets a buffer of its own at the pin, hung on the net above its
  nearest leaf's feed. The SRAM is then clocked about a leaf buffer's delay ahead of the
  registers around it, which eases the hold of its inputs (about 50 ps each) and gives
  its read data the time.
- Each clock port gets a buffer of the tree's kind at the port, so that the long net to
  the root is driven by more than the BUFx4 that the constraints assume at every input.
- After the gates and SRAMs are joined, a tree buffer whose loads see more than 70 ps
  of slew at SS (about 55 ps at TT) is swapped for ``BUFx24``, and one that is already
  a ``BUFx24`` is twinned: a second buffer on the same input takes the half of its loads
  farther from it.
- Placement parasitics do not see a leaf wire led round a macro (in R45 one leaf reached
  two lane 3 registers across bank 4's second queue macro and read 93.1 ps at TT). After
  the detailed route, the route repair stage extracts the wires and holds every
  clock-network pin to the same 70 ps at SS. A tree buffer or gate clone with a load over
  it takes ``BUFx24`` or ``ICGx5``, and a register clock pin still over moves to the
  nearest leaf buffer within 30 um with the same source (the port or the same gate), an
  arrival within 15 ps of its own driver's, no macro between them and no load within 15
  ps of the limit.
- ``reg_clk`` has 149 sinks and a two-level tree.

Clone fan-out. A register clock pin is 0.51 fF. Twelve of them within about 15 um come
to about 10 fF with the wire, which ``ICGx5`` drives with 20 ps of transition at TT
from a 10 ps input, against the 60 ps limit on clock slew at TT. Its transition at twice
that load is 36 ps, which leaves room for the slower input and the SS corner. R13 used
clusters of 24 on ``ICGx4`` fed from the builder's macro tree and read up to 104 ps. The
count alone did not bound the wire: in R14 clusters of at most 12 spread up to 81 um along
the lane FIFO entries, and those of 60 um and more read up to 124 ps at TT. Hence the
40 um bound, which splits about one cluster in twelve.

Skew budget. At SS with placement parasitics, the builder's own tree spreads the free
registers over about 60 ps, the gated registers' median lies within 10 ps of theirs and
the SRAM pins' median about 17 ps earlier (352.6 to 412.7, 355.9 to 428.4 and 351.7 to
408.4 ps, trial CTS on the R14 placement). Skew above the builder's
own comes out of the hold margin and is repaired with buffers, so it is kept small rather
than exploited. The budgets hold in both modes.

=========  ======  ==============  =========  =========================
Clock      Corner  Insertion (ps)  Skew (ps)  SRAM pins from the median
=========  ======  ==============  =========  =========================
core_clk   SS      500             80         within 40 ps
core_clk   TT      420             70         within 40 ps
core_clk   FF      360             60         within 40 ps
reg_clk    SS      200             30         no SRAM
reg_clk    TT      160             30         no SRAM
reg_clk    FF      130             30         no SRAM
=========  ======  ==============  =========  =========================

The sinks are every register clock pin and every SRAM clock pin. Gate clock pins stand
one buffer early by design and count for slew only. Clock slew is at most 60 ps at TT
at every pin of the clock network. ``make check-clock`` measures all of these on the
final database, each mode and corner in a session of its own, and fails over any of
them.

Scan
----

- Every flop is a scan flop with a synchronous reset, or without reset, except the two
  asynchronous-clear flops of each reset synchronizer.
- Those four flops stay off the chains. The kit's only flop with an asynchronous clear,
  ``DFFASRHQNx1``, has no scan pins, and ``scan_mode`` bypasses them with the reset pin, so
  the tester drives each domain's reset directly (R6). The two retiming flops behind them
  are ordinary scan flops.
- There are 16 chains, 15 on core_clk and 1 on reg_clk, so no chain changes clock. No chain
  ends on a synchronizer's stage other than its last, whose output must feed the next
  stage alone (the flow keeps the last stage off a chain's end too).
- ``scan_en`` reaches every scan flop and every gate's test enable, about 27,700 pins. It
  is split before placement into a tree of 32 sinks a buffer in name order, three levels
  below the port buffer, so a unit's flops share their buffers. The placer pulls each
  buffer to its sinks, and repair runs after the stitch and again after the gates are
  cloned at the tree stage, which adds some 1,400 test-enable pins. Shift runs at 10 ns
  and func holds ``scan_en`` at 0, so only the 320 ps slew limit binds it.
- Shift mode runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` high. The scan
  ports have 4.0 ns in and out, 40% of the shift period.
- The kit's scan flops (``SDFH``) have no Liberty test cell, so our own script swaps the
  flops after synthesis and stitches the chains by location after placement. The flow lifts
  the platform's don't-use on ``SDF*`` and ``ICG*``.

Timing
------

Targets are at SS, 0.63 V, 100 C with 5% OCV, and 10% on the typical-only SRAM views. Hold is
checked at FF and SS. The core clock has 28 ps of setup and 10 ps of hold uncertainty.

The SRAM views have typical timing only (218 ps from clock to output, 50 ps of setup and
hold), so every timing figure on a path through a macro, at any corner, is an estimate. That
includes the cycle table's macro stages and the hold margin at the macro pins.

Port budgets count from the mean clock arrival at the port registers. The time left inside
is the period less the outside delay and the setup uncertainty.

================================  ============  ==================  ===========
Ports (func mode)                 Clock         Outside             Left inside
================================  ============  ==================  ===========
``in_valid``, ``in_data``         core_clk      input 420 ps        495 ps
``in_ready``                      core_clk      output 470 ps       445 ps
``out_*`` except ``out_ready``    core_clk      output 380 ps       535 ps
``out_ready``                     core_clk      input 430 ps        485 ps
``reg_*``                         reg_clk       1.8 ns in and out   2.17 ns
every port (shift mode)           both, 10 ns   4.0 ns in and out   5.97 ns
================================  ============  ==================  ===========

- Every input port reaches a register through little logic. ``in_ready`` is two registered
  terms ANDed with the port gate, so it does not depend on ``in_valid``.
  ``out_valid`` does not depend on ``out_ready``.
- ``out_ready`` loads only the output register and the skid register behind it (270 bits each), so it fans out widely inside its 485 ps but reaches no engine.
- Long paths are cut in the RTL. Wires from the lane column to the expander, from a bank
  channel to egress, and from the banks to ``core_access`` start and end at registers.
- The SRAM inputs need about 50 ps of hold at every corner, so the channels keep room for
  hold buffers next to the macro pins.
- Every data port meets a buffer at the block edge, placed after the scan stitch, so the
  integrating top sees one buffer's pin on each input and a buffer's drive on each output.

Vt policy. LVT is the first flavour, for flops and clock buffers among others. SLVT is used
only where slack needs it, on at most 32% of cells. RVT is free for recovery.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 1.6:1, with a keep-out of about a tenth of it in the
north-east corner for the chip's eFuse bank. Its size follows from a starting utilization of
48%, defined as (standard-cell area + macro area) / (core area - keep-out area).

- Macros: 17 of 16.72 x 42 um and 4 of 16.72 x 84 um, 11,938 + 5,618 = 17,556 um2.
- Cells: 10,000 um2, the first estimate for about 53,000 cells.
- At 48% the core less the keep-out is 27,556 / 0.48 = 57,408 um2. With the keep-out a
  tenth, the core is 63,787 um2, about 319 x 200 um at 1.6:1.

We use a first cut of 315 x 197 um (62,055 um2) with a keep-out of 58 x 105 um
(6,090 um2, 9.8%), which gives 49.2% on the same estimate. The width budget below is drawn
for it.

The final outline is fixed at RTL freeze (commit a62c733) from the area of the synthesized
scan netlist. The floorplan script applies the rule above to the netlist, counting every
flop at the size of its scan version and removing the synthesis buffers, and steps the core
height by the macro grid (2.16 um) until the utilization is at or under 48%. It sets the
keep-out's width to the egress zone's and its height to a tenth of the outline.

- Cells: 124,749 after synthesis, 114,015 after the 10,734 synthesis buffers are removed,
  16,293 um2, and 18,206 um2 with 26,241 flops at their scan size. Macros: 17,556 um2. In all
  35,762 um2 (run R08).
- Core 365.5 x 226.8 um, die 369.8 x 231.1 um (1.600), keep-out 64.4 x 131.8 um (9.9% of
  the outline), core less keep-out 74,827 um2, starting utilization 47.79%. One grid step
  less gives a utilization over 48%.

From freeze the core height (226.8 um) is a setting, and the floorplan check holds later
netlists to 48% within one point. The RTL frozen again at commit b878a22 reads 50.13% at
the scan checkpoint of CI's global placement, since the crossbar's stage registers and
four-entry grant FIFOs add about 2,100 flops. The outline stays, and the miss stands in
signoff/pending under ``floorplan-utilization``, which the check reports as open.

Since run R18 the keep-out stands 8.6 um east of the east macro column. The strip between
them is a routing channel without rows, where the read and drain wires of banks 5 and 7
come down to egress. The keep-out keeps the height of a tenth of the outline at the egress
zone's width and is 57.9 x 131.8 um (8.9% of the outline), and the core less keep-out is
75,667 um2 (47.26% for the freeze netlist). With the keep-out 2.3 um from the macros, that
slot overflowed at global route in every run from R14 to R17. Routed again on R17's tree
database, it gave 18 congested edges with the old keep-out, 60 with the keep-out against
the macros and none with the channel (run R18). Since run R32 the keep-out is a setting at
that place and size, and the width budget below no longer moves it.

Width budget
~~~~~~~~~~~~

Data flows west to east, and the columns follow it. The widths are those of the freeze
outline since run R32.

===============  ==========================================================  ==========
Column           Contents                                                    Width (um)
===============  ==========================================================  ==========
west group       adjacency macros in two columns of two (2 x 16.72), the     69.4
                 36 um expander channel between them, ingress, lookup and
                 the register block in the 58 um strip below them
transport band   lane words on their way east, group table (16.72) at its    16.5
                 foot on the south edge, pins facing west
bank column 0    banks 0, 2, 4 and 6, each a pair of macros (2 x 16.72)      80.7
                 around a 47.2 um bay
lane column      eight lane FIFOs, crossbar arbiters and multiplexers        29.9
bank column 1    banks 1, 3, 5 and 7                                         80.7
egress           four engines and the output stage, under the keep-out       88.3
total                                                                        365.5
===============  ==========================================================  ==========

The transport band holds no zone and carries wires, so it keeps only the group table's
width. The egress zone takes what the band and the lane column gave up. At 64.5 um it held
R24's egress (about 4,700 um2 placed) at 75% of its rows, and egress spilled into banks 1
and 3. At 88.3 um it has 8,370 um2 of rows, 59% full at global placement with the scan ties.

Heights. The adjacency macros stack to 168 um against the north edge and leave 58 um for
ingress, lookup and the register block. The bank rows stand at a pitch of 56.16 um from
the south edge, so the top row's macros end 16.3 um under the north edge. The 14.2 um gap
above each pair belongs to that bank's bay, and the top row's bay reaches the north edge.
No band is left over north of the bank columns.

Bank bays
~~~~~~~~~

- Each bank is a mirrored pair, MY on the west and R0 on the east, with the pins facing the
  bay between them. Bank ``b`` sits at row ``b / 2`` in column ``b % 2``.
- A bank's bay runs from its west macro to its east macro, and from its row up to the next
  row's macros (the north edge for the top row). It is the channel between the pair and the
  strip above the pair.
- Each macro brings 139 signal pins on M4 to the bay's edge, with 875 M4 tracks along its
  42 um.
- Each bank's crossbar slice sits on the bay's side nearest the lane column, so the grant and
  pop loop crosses one macro.

The bay is sized from R24's placement. A bank there has about 9,000 cells and 1,248 um2, its
crossbar slice 245 cells and 89 um2, and its share of the split and repair buffers about
150 um2, so about 1,490 um2 in all. With a tenth more for the per-bank stage register, a
bank needs 1,640 um2, which at 60% is 2,730 um2 of rows. Rows keep 2.16 um from the macros.

===========================================  ========================
Part of the bay                              Rows (um2)
===========================================  ========================
channel, 47.2 x 56.16 um less the halos      2,450 (2,562 top row)
strips over the two macros                   325 (469 top row)
bay                                          2,775 (3,031 top row)
===========================================  ========================

The floorplan check holds every bay to at least 2,730 um2 of rows and, once placed, at
least 90% of each bank's own cells inside its bay. A bank's own cells are those named under
``g_bank[b]`` and ``u_crossbar.g_bank[b]``. Split and repair buffers carry no unit name and
are not counted.

Placement zones
~~~~~~~~~~~~~~~

Global placement puts each unit into its zone, each zone a fence region for that step
only. Later repair buffers and the legalizer see an open floorplan. Members are found by
instance name, so the zones hold for a changed netlist.

===========  ==============================================  ======================================
Zone         Members                                         Area
===========  ==============================================  ======================================
bank ``b``   ``g_bank[b].*``, the grant FIFO's registers     channel of the pair, from its row to
             in ``u_crossbar.g_bank[b]``                     the next row's macros or the north
                                                             edge (47.2 x 56.16 um)
lanes        ``g_lane[*].*``, each bank's ``stage``,         lane column, full height (29.9 x
             ``credits`` and arbiter                         226.8 um)
egress       ``u_egress.*``                                  under the keep-out, east of bank
                                                             column 1 (88.3 x 97.2 um)
none         ingress, lookup, expander, register block,      west of bank column 0
             core access, reset synchronizers
===========  ==============================================  ======================================

- The crossbar's logic, a split buffer or a scan tie joins the zone of most of its sinks. A
  crossbar cell none of whose sinks has a zone goes into the lane column: left outside
  every zone, such cells made global placement diverge (R39), and with the crossbar's logic
  held in the lane column the grant FIFOs' multiplexers overflowed the global route over
  the macros beside it (R36, against R40).
- A zone is one rectangle clear of macros and the keep-out. The placer sees no fixed cell
  inside a region, and it spreads a region of several rectangles over their bounding box.
- The keep-out's placement blockage is lifted while the placer runs, because the placer
  counts a blockage into every region unclipped (R18). The keep-out has no rows, so no cell
  can stay there.
- The strips over the macros are left to the repair buffers, and so are the rows between
  bank column 1 and the keep-out.

Channels
~~~~~~~~

- The keep-out stands 32.5 um east of bank column 1. The east 8.6 um along it is a routing
  channel without rows, and the 21.7 um of rows beside the macros belong to no zone. The read
  and drain wires of banks 5 and 7 come down to egress there.
- Egress engine ``r`` sits south of the keep-out, and the north row's engine is placed first.
- Macros sit flush with the core edge or at least 15 um from it, on the placement grid, in
  R0 and MY only.
- For the channel-usage target, a macro channel is every global-routing cell whose centre
  lies between facing macro edges less than 60 um apart, or between a macro and the core
  edge less than 30 um apart. The specification's limit is at most 1% of those cells above
  90% of their tracks.

Over a macro only M5 to M7 are free, and M6 (64 nm pitch, 656 tracks over a 42 um row) is
the only east-west layer there. Between the bank rows the 14.2 um gaps leave every layer
open, so lane grants to column 1 and drain data from column 0 can cross a column there as
well as over the macros. Drain data is 148 wires a bank (two entries with index and valid,
and the batch handshake). Global routing with the channel-usage script measures the
channels (run R32).

.. code-block:: text

    north                                                                  x (um)
    +------+-----+------+---+-------------+------+-------------+-------+--------+
    |      |     |      |   |   bay 6     |      |   bay 7     |       |        |
    | ADJ1 | ex- | ADJ3 | t |Q |  b6   | Q|      |Q |  b7   | Q|       |keep-out|
    |      | pan-|      | r |   bay 4     | lane |   bay 5     | drain | 57.9 x |
    |      | der |      | a |Q |  b4   | Q| FIFOs|Q |  b5   | Q|  way  | 131.8  |
    | ADJ0 |     | ADJ2 | n |   bay 2     | and  |   bay 3     |       |(eFuse) |
    |      |     |      | s |Q |  b2   | Q| arbi-|Q |  b3   | Q+-------+--------+
    |------+-----+------| p |   bay 0     | ters |   bay 1     |                |
    | ingress, lookup   |GT |Q |  b0   | Q|      |Q |  b1   | Q| egress engines |
    +-------------------+---+-------------+------+-------------+----------------+
    0                 71.6 88.1        168.8  198.7        279.4            367.6
    west: in_*          south: reg_*, clocks, resets, scan_*        east: out_*

Power
-----

- The grid has M1 and M2 rails, M5 straps over the standard-cell areas tied to an M8 and
  M9 mesh, and a macro grid on M5 over each macro's M4 power pins. M6 stays free of straps
  over the macros. Signals route on M1 to M7.
- Static IR drop is at most 3% per rail at the workload's power, taking 2.0 mW for each
  256x64 and 3.5 mW for each 256x128 macro, 48 mW together.
- The feeds model the NIC's bumps on a 50 um pitch for each rail, each spread over the M9
  straps of its rail under its 16 um pad. The VSS bumps stand half a pitch from the VDD
  bumps in both directions, so the bottom bank row has its nearest VSS bumps 40 um up the
  die and its nearest VDD bumps 15 um up. The integration notes state this assumption.

The mesh is sized for that VSS case. R13's mesh (1.6 um straps, one of each net every
21.6 um on M8 and 25.6 um on M9) dropped 25 to 35 mV of VSS in the bottom row's standard
cells and 52 mV at its queue macros, 7.47% in all, with sign-off's layer and via
resistances (0.40 ohm a square on M8 and M9, 8.2 ohm a cut on V6 and V7).

- M8 and M9 straps are 2.0 um, the widest the deck allows, with one of each net every
  10.8 um on M8 and every 12.8 um on M9. That is three times R13's metal.
- The M5 to M8 stacks keep seven rows of cuts in one column, so their M6 and M7 landings
  are 0.55 um tall, within the 0.64 um that M6.W.2 allows. Over a macro they keep two rows,
  so most M6 tracks stay open across it, and the doubled M8 straps give each macro twice
  R13's cuts.
- The M1 and M2 rails meet through one cut every 0.54 um. A cell's current crosses at most
  0.27 um of M1 rail, and the router no longer holds 6.08 million rail cuts.

A trial with the R08 placement, a uniform power map of 117.5 mW over the cells plus the
macros, and sign-off's resistances read 35.2 mV of VSS drop for the R13 grid and 12.1 mV
for this one (VDD 8.8 mV). The routed figure is in the run records.

ECO readiness
-------------

The base ships without the small-batch mode, but the layout is built for the ECO that adds
it.

- ``CONTROL`` bit 1 (SMALL_BATCH) reads 0 and ignores writes in the base.
- Each bank's seal compare stays a small cone beside its queue macros. It is a module
  (``seal_compare``, instance ``u_compare_large``) that synthesis maps on its own, so its
  output ``seal_full`` stays a net of the flat netlist. Each bank channel and the register
  block keep white space for the new cells.
- The flow's repairs hold every path through the eight ``seal_full`` nets to the core_clk
  period less 40 ps, room for the select that the ECO puts behind the compare. Sign-off
  judges the base against the period alone. With the bank's head view the compare and the
  select sit on the path that loads the view, not on the append loop. R34 placed the ECO
  revision's RTL with the base flow and read the select (``u_seal_select``, AO22x2) at
  37.5 ps on bank 2's worst path through it, at SS on the placement estimate of R29, so
  the margin is 40 ps. Mapping the compare on its own added 171
  cells and 9.5 um2 to each bank in synthesis (126,127 cells in all, against 124,749).
- The new flops are scan flops that join existing clock leaves and chains. Up to 150 cells
  may be added and 600 moved.
- The ECO is a scripted stage on the routed base database, proved equivalent to the patched
  RTL, with a ``[frozen]`` table for macros, clock tree and base cells.
- The base RTL, testbench and reference model stay as frozen, so the base database always
  rebuilds from them. The ECO's changes to them are patches in the eco folder.
  ``make eco-src`` applies them to a copy under build/eco/src and stops on any hunk that
  does not apply exactly, and ``make eco-sim`` runs the patched testbench.

ECO revision
~~~~~~~~~~~~

The ECO makes ``CONTROL`` bit 1 a read-write bit. While it is set, every bank seals a buffer
by size at four entries instead of eight.

- The bit is a flop in ``reg_port``, cleared by ``reg_rst_n`` and read back in ``CONTROL``.
- It crosses into core_clk through a three-stage ``synchronizer`` in ``core_access``, as
  ENABLE does. Neither the synchronizer nor its output has a reset term, because no append
  is decided while the core is in reset.
- Each bank registers the synchronized bit in a flop beside its seal compare, which keeps
  the wire from ``core_access`` off the one-cycle append decision. The flop has no reset and
  loads every cycle, like the flops of the bank's head view.
- The bank compares the entry index with ``SMALL_LAST_ENTRY`` (3) and with ``LAST_ENTRY``,
  both as "at least", and the registered bit selects one of the two results in the last
  gate before ``seal_full``. The index is the fill count that the bank's head view loads
  next (section `Queue banks`_), and the view registers the result, so the compare and the
  select lie on the path that loads the view and add no gate to the append loop. The bit
  joins that path only at the select. The base's compare becomes ``seal_full_large``, and
  the second compare (``seal_compare``) and the select (``seal_select``) are modules that
  synthesis maps on their own and then flattens, because ABC folded the select into the
  compares even with both compare wires kept. The select
  takes the bit in both polarities, the complement straight from the flop's inverted
  output, so it maps to one AND-OR gate.
- Because the compare is "at least", a buffer that holds four to seven entries when the
  bit rises seals on its next append, with five to eight entries (R7).
- A new value reaches the append decisions within six core_clk cycles of the reg_clk edge
  that writes it. The first core_clk edge after the write (within one cycle) loads the
  synchronizer's first stage, two more edges its other stages, the next the bank's flop and
  the next the head view, and the decision follows in the sixth cycle.
- The ECO adds twelve flops: one in ``reg_port``, three in the synchronizer and one in each
  bank. The rest is the compare and the read-back multiplexer.

A seal at four entries is a seal by size. Its batch has ``out_aged`` = 0 and counts as a
full seal, and an age seal with the bit set takes one to three entries. The interface
document gives the outcome of every change of the bit (section Small-batch mode).

``core_rst_n`` alone clears the buffers and leaves the bit, which the banks still see after
the reset because the synchronizer keeps running. ``reg_rst_n`` alone clears the bit, and
the banks seal at eight entries until software sets it again. Buffers keep their entries
through the change and fill to eight, or seal by age with the default ``L = 128`` that the
shadow reload brings.

The patched testbench keeps every run of the base and adds six. The reference model checks
the size of every batch. A batch sealed by size holds exactly four or eight entries, by the
bit, unless it holds an entry accepted before the acknowledge of the last write that
changed the bit. Such a batch may hold four to eight.

==========================  ===============================================================
Run                         Checks
==========================  ===============================================================
test=small_seal             seals at eight with the bit clear and at four with it set, in
                            every bank, twelve appends back to back as three batches of
                            four, an age seal of three entries
test=small_fill             exact batches after the bit is set over three to seven entries
                            and cleared over one to seven, and nine appends back to back
                            after a set over three to seven (R7)
test=small_traffic          twelve changes of the bit under traffic, some with the egress
                            held, every entry delivered once
test=small_reg_reset        ``reg_rst_n`` alone in mid-traffic with the bit set, ``CONTROL``
                            read in the first cycle after it, eight-entry seals until the
                            bit is written again, the bit written in the first cycle after a
                            second reset
test=small_core_reset       ``core_rst_n`` alone in mid-traffic with the bit set, an update
                            and a ``CONTROL`` read in the first cycle after it, the bit
                            cleared in the first cycle after a second reset
test=small_rate             the sustained workload of test=workload with the bit set, which
                            must reach one update a cycle
==========================  ===============================================================

Throughput. The small-batch mode misses the rate of one update a cycle, by much less since
each egress engine holds three buffers. Each column comes from one ``make eco-sim`` run of
the patched testbench, seed 1, on the base RTL with two buffers per engine, with three,
and with three and the offer-first pick (section Egress).

=====================================  ===============  ===========  ===========  ===========
Figure                                 Run              Two          Three        Three
                                                        buffers      buffers      offer first
=====================================  ===============  ===========  ===========  ===========
``updates_per_cycle``, bit clear       test=workload    1.0000       1.0000       1.0000
``small_batch_updates_per_cycle``      test=small_rate  0.9118       0.9986       0.9987
egress idle counter moves by           test=small_rate  1,335        20           19
=====================================  ===============  ===========  ===========  ===========

Every batch of four entries is one beat, so each egress engine must take a batch every four
cycles instead of every eight.

Two buffers. In the window of test=small_rate the unit took 14,939 updates and sent 14,923
beats in 16,384 cycles, and the banks counted 3,206 stall cycles. We traced the same run
(seed 1) in a scratch copy of the patched RTL with a probe on the
engines, the banks and the output stage, which was not committed. The output stage is not
the limit. The output was empty in 1,461 cycles of the window, in 1,333 separate gaps. In
128 of these cycles no batch was complete, and each gap ended with the one cycle in which
the next batch waited in the pick register. A batch is chosen in the cycle its last entry is
written, so the output stage lost no cycle while a batch was complete in an engine. The
egress idle counter, which counts one cycle per gap, moved by 1,335 between its two reads in
``make eco-sim``. The engines are the limit:

- Each engine took a batch every 4.39 cycles on average (3,719 to 3,737 batches).
- Each engine had both buffers busy in 12,445 to 12,624 cycles of the window, and in 10,106
  to 10,578 of them a bank of its row offered a batch that the engine could not take.
- A buffer was busy for 8.79 cycles per batch: 2.00 from the take to the loading state,
  5.05 loading, 0.70 waiting for the output, 1.00 from the pick to the release and 0.04 free
  before the next take.

Two buffers at 8.79 cycles gave 0.228 batches a cycle per engine, or 0.910 beats a cycle for
the unit, which is the rate measured. Even without a read conflict or an output wait a
buffer is busy for seven cycles. The first entry is written five cycles after the take,
behind the engine's take register, the bank's drain start, the macro read, the bank's
read-data register and the engine's arrival register. The second word follows a cycle
later, and the batch leaves a cycle after its pick. Two buffers therefore left one cycle
per batch for the read conflicts with appends (1.05 cycles on average) and the wait for the
output (0.70), which was not enough. Sealed batches then waited in the banks, the slots
behind them stalled, and the input rate dropped.

With two buffers we also tried three changes to the bank's drain in the scratch copy, each
on top of the one before, with the same run. Busy is a buffer's cycles per batch, Rate is
``small_batch_updates_per_cycle`` and Gaps counts the gaps in the output in the window.

========  ======  ======  =====  ===============================================================
Busy      Rate    Stall   Gaps   Change
(cycles)          cycles
========  ======  ======  =====  ===============================================================
8.79      0.9118  3,206   1,333  none
8.21      0.9739  997     378    the bank issues the first reads in the cycle of the take, with
                                 the drain address and read counts loaded at the offer
8.02      0.9981  71      33     the bank also reads the first word of each macro while the
                                 offer waits, and holds it in its read-data register until the
                                 take
8.02      0.9995  19      20     with the bit set, a slot is also urgent for the drain at two
                                 entries in its active buffer (a change to the ECO)
========  ======  ======  =====  ===============================================================

The last change is there because the drain priority of the bank treats a slot as urgent
when its active buffer holds at least four entries, which never happens with the bit set,
since such a buffer seals at four. None of the changes reached 1.0. In the 23 cycles of the
gaps that remained, three to six of the eight engine buffers were loading. The first change
also puts the take from the egress on each queue macro's enable, a path that has not been
timed. The bank's drain is therefore unchanged, and the changes were not tried with three
buffers.

Three buffers. In the window of test=small_rate the unit takes 16,361 updates and sends
16,357 beats, the banks count 61 stall cycles by the end of the window, and the egress idle
counter moves by 20, so the run still fails. The same probe on a scratch copy of the patched
RTL with three buffers, which was not committed, found 20 gaps with 27 empty cycles in the
window.

- A buffer's period was 12.02 cycles per batch: 1.00 in the handshake state after the take,
  6.19 loading, 3.55 complete and waiting for the output, 1.00 from the pick to the release
  and 0.28 free.
- Three buffers at that period carry one batch every four cycles per engine, which is the
  rate needed. The 3.55 cycles of waiting show that the engines keep up with the output on
  average.
- In the 16 cycles before each gap, the engines had a free buffer and nothing on offer in 15
  to 35 of their 64 engine cycles. In most gaps the sealed batches stood in the banks of
  one or two rows, up to 14 of them in bank 7.

These gaps have the form of those that the offer-first pick removed from test=workload
(section Throughput), with twice as many batches to move. The pick barely changes them:
with it the window took 16,362 updates and sent 16,357 beats, with 58 stall cycles. Without
the wait for the output, a buffer turns over in about 8.5 cycles (the list above), so one
engine carries at most about 0.35 batches a cycle, and a batch is one beat in this mode.
When the seals gather in one or two rows, those engines cannot fill the output however
early the pick serves them. The other rows hold at most nine one-beat batches in reserve,
which covers a short backlog only. test=small_rate stays in the testbench as a listed miss.

With the crossbar's stage register and the bank's head view (section `Queue banks`_) the
run gives the same rate of 0.9987, with 16,362 updates and 16,357 beats in the window and
69 stall cycles, and the egress idle counter moves by 17 (``make eco-sim``, seed 1).

Shared engines (R33 shared-engine trial, on the RTL before the crossbar's stage register).
We tried egress engines that take a sealed batch from any bank, in scratch copies of
``egress`` and ``egress_engine`` that were not committed. The drain data of all eight banks
is registered once in egress and reaches every engine, and each buffer selects its bank's
entries through an 8:1 multiplexer in place of the 2:1 of a row. The beats, the output
stage and the idle counter are those of the committed RTL, and so is the pick, except that
its first class is the engines holding a batch of a bank that offered. Three forms were
built:

- Owner. A bank whose batch is taken or still loading in an engine offers its next batch
  to that engine only, so a bank drains into one engine at a time and the oldest ready
  batch of an engine still goes first. Each engine takes one batch a cycle.
- Any engine. Each engine takes one batch a cycle from any bank. A bank numbers its
  batches at the take, its entries go to the buffer that holds its next batch to load, and
  a complete batch may be picked only when it is its bank's next batch to send. Entries of
  one bank still arrive in one buffer at a time, and the batches of a slot leave in seal
  order.
- Any buffer. As any engine, but every free buffer can take a batch in the same cycle.

Each figure below comes from a scratch build of the patched testbench with the options of
``make eco-sim``, run by hand with ``+seed=N``. The committed column is the same binary
built on the committed RTL, and its seed 1 repeats ``make eco-sim``. Each cell gives
``small_batch_updates_per_cycle``, the move of the egress idle counter in the window and
the banks' stall cycles.

====  ===================  ===================  ===================
Seed  Engine per row       Any engine           Any buffer
      (committed)
====  ===================  ===================  ===================
1     0.9987, 19, 58       0.9999, 5, 12        0.9999, 5, 12
2     0.9977, 26, 79       0.9993, 10, 39       0.9993, 11, 45
3     0.9986, 18, 75       0.9988, 9, 76        0.9993, 7, 56
4     0.9987, 14, 94       0.9987, 11, 79       0.9987, 10, 77
5     0.9994, 8, 63        0.9987, 17, 84       0.9984, 12, 47
6     0.9993, 11, 56       0.9995, 9, 49        0.9995, 10, 41
7     0.9986, 17, 95       0.9987, 13, 73       0.9991, 14, 54
8     0.9981, 28, 101      0.9987, 22, 83       0.9990, 17, 66
====  ===================  ===================  ===================

The owner form was run with seed 1 only and reached 0.9969, with the idle counter moving by
31 and 104 stall cycles, worse than the committed RTL. No form reaches 1.0 on any seed, and
on every seed the idle counter moves. test=workload reads 1.0000 on seeds 1 to 8 in every
form, and its idle counter moves on the seeds where it moves with the committed RTL (3 to
7 by 1, 1, 4, 1 and 1). Any engine moves it by 1, 1, 3, 0 and 1 there, and any buffer by
1, 1, 3, 1 and 1. In ``make eco-sim`` with each form, and in ``make sim`` of the base
revision with the any-buffer form, test=burst (1.0000), test=hot_group (0.8003) and test=random (seed 1) pass as before. test=duplicates
fails with every form and test=age with the two numbered ones. Both hold the output and
count on the three buffers of one row filling with the batches of that row, while buffers
open to every bank take those batches at once.

A probe on a scratch build of the any-buffer form, which was not committed, shows why
sharing does not help. In steady state a buffer is freed only as a batch leaves for the
output, one a cycle, so the twelve buffers turn over every twelve cycles whichever engine
they belong to. In 40 consecutive cycles traced in the window of seed 1, exactly one buffer
was free in 38 cycles and two in the other two. Over the windows of seeds 1 to 8:

- Some buffer was free in all but 0 to 2 cycles of each window, but rarely more than one,
  so the banks on offer took turns for it.
- A bank that still held a sealed batch after a take was taken from again 7.54 to 7.71
  cycles later on average. In 3.34 to 3.52 of these cycles its offer waited for a free
  buffer, and 1.31 to 1.34 of its read cycles were lost to appends.
- The banks held 23.3 to 28.4 sealed batches on average, and at the gaps 0 to 8 banks held
  sealed batches.

In the any-buffer form the wait therefore sits at the banks' offers, for a free buffer,
and no longer at a row's engine. We then asked whether the number of buffers is the bound,
with a scratch build of the committed RTL and four buffers per engine (16 in all), which
was not committed. It fails too, on every seed (entries as in the table above), so neither
the assignment of the buffers nor their number alone sets the rate. Its test=workload reads
1.0000 and moves the idle counter on seeds 3, 4, 5 and 7 (by 1, 1, 3 and 1).

====  ==========================================
Seed  Four buffers per engine, engine per row
====  ==========================================
1     0.9990, 8, 42
2     0.9992, 14, 32
3     0.9990, 7, 35
4     0.9990, 9, 87
5     0.9990, 13, 56
6     0.9997, 1, 35
7     0.9995, 11, 61
8     0.9979, 27, 76
====  ==========================================

The bounds that stand are these. A bank drains one batch at a time and passes at most one
four-entry batch every four cycles (offer, registered take, two read cycles), and in the
any-buffer form a backlogged bank lost 1.31 to 1.34 read cycles a batch to appends. A form
restricted to four banks at once was not built, because four banks at that rate give at
most one beat a cycle with no read conflict at all, which is the rate needed and nothing
more. The bank's drain is the part not yet tried with three buffers, since the three
drain changes listed above for two buffers were not repeated.

Shared engines also cost cells and wires east of the banks. Egress alone was mapped by the
flow's synthesis steps (generic synthesis with the Kogge-Stone map, LVT cells at SS, the ABC
speed script against 566 ps, tie cells and buffers) with a Yosys script outside the
repository. Cells include the flops and the clock gates (96, and 128 with four buffers).

======================  ======  ======  ==========
Egress                  Cells   Flops   Area (um2)
======================  ======  ======  ==========
engine per row          22,488  8,461   3,935
owner                   31,651  8,498   5,150
any engine              32,673  8,642   5,293
any buffer              35,148  8,630   5,533
four buffers, per row   28,362  10,609  4,960
======================  ======  ======  ==========

Each bank's drain data is 148 wires. Today they run from each bank to its own row's engine.
Shared, the same 1,184 wires cross the east macro column into egress, so the M6 estimate
of the floorplan (82% below the keep-out) does not change, but every engine then reads
all of them.

=================================  ==============  ===============
Wires                              Engine per row  Shared
=================================  ==============  ===============
from the banks into egress         1,184           1,184
into each engine                   296             1,176
into the four engines              1,184           4,704
=================================  ==============  ===============

Each shared engine reads 1,088 entry wires (eight banks, two entries of a 64-bit entry, a
3-bit index and a valid) and 88 batch wires (valid, slot, count and aged). The numbered
forms add 64 wires of bank numbers to each engine. Registering the drain data in each engine
instead, as today, would take each bank's 148 wires to four engines and add 3,264 flops.

The engines stand one per bank row south of the keep-out, in a column of about 58 x 95 um
(5,500 um2). A bus of 1,176 wires that passes all four engines runs the full height of that
column, where 58 um holds about 1,200 M5 tracks and 900 M7 tracks, so the bus alone takes
56% of both vertical layers over the column before the M5 straps and the output stage's
beat multiplexer. The mapped area of egress grows by 1,215 to 1,598 um2, from 72% of that
column today to 94% to 101%, which the column cannot hold without widening. These are
estimates from synthesis and track counts, not from a placement or a global route.

Shared engines are therefore not the fix, and neither is a fourth buffer. The egress stays
with one engine per bank row and three buffers, and the ECO revision holds open on
test=small_rate. On the workload of section Throughput with SMALL_BATCH set, the
small-batch mode reads 0.9982 to 0.9997 updates a cycle over seeds 1 to 18, and the egress
idle counter moves by 8 to 27 in the window (seed 1: 0.9987 and 17), against the 1.0 and
the still counter that the run requires (the binary of ``make eco-sim`` at commit 7a4ac19,
run by hand with ``+seed=N``). Other seeds read lower and move the counter by more (0.9968
and 40 at worst over 480 seeds). The run stays in the testbench as a listed miss. It runs as
the project check ``make check-small-rate``, outside sign-off's benches, so that coverage
and mutants judge the ECO revision's other runs.

ECO stage
~~~~~~~~~

``make eco-layout`` builds the ECO revision from the base's final database in four
OpenROAD sessions and a patch script between the first two:

- The base's netlist and cell places are written out, and the patched RTL goes through the
  project's synthesis. The patch script compares the two netlists register by register and
  copies the changed cones (60 cells with the 12 flops on the R15 base, from the earlier
  form of the seal compare) into a patch file of new cells, new nets and moved pins. It
  stops unless every register input and output port of the patched base matches the new
  netlist in a bit-parallel simulation from random register and port values; the proof is
  sign-off's ``equiv`` and ``rtl``.
- Registers are matched by name. Synthesis names a register after one of the wires it
  drives, so a register merged with an equal one (``window_slot[4]`` and
  ``write_address[7]`` of each bank) or one numbered in enumeration order can change its
  name when the RTL around it changes. A base register that the new netlist lacks by name
  takes the name of the one new register whose data input has the same function, and the
  report lists each such pair.
- Every port of the placed base has an input or output buffer, and the patch stays behind
  it. A patch cell that reads an input port reads the net that the port's input buffer
  drives, and an output port that changes is driven by moving the input pin of its output
  buffer onto the patch. The script stops if a patch pin would land on a port net.
- ``make check-eco-patch`` runs the script on the small netlists in tests/eco, which read
  and drive buffered ports and rename a register, and ``make check-eco-patch-bad`` shows
  the check of the result failing on a patch that reads ``reg_wdata[1]`` ahead of its
  buffer.
- The new cells go into the base's white space near the cells they connect to, with fill
  taken out around them. The new flops are scan flops hung on the nearest clock leaf of
  their clock and stitched into the chain of the nearest base flop on it. The fan-out of
  the synchronized bit to the eight banks gets a small buffer tree (four buffers). Each new
  cell goes to the nearest place in a row before legalization.
- The patch's cells are sized by the resizer with every base cell dont_touch (on the R15
  base the worst setup slack on placement parasitics went from -132.7 ps to -22.5 ps, the
  patch's drive-1 cells having stood on the banks' seal compare). Slew and capacitance
  repair then runs, with the base flow's 20% margins, on the nets that the patch's cells
  drive, every base cell and every other net untouchable: in run R25 the tree's trunk
  drove six banks' ``small_mode`` flops directly and their D pins read up to 461 ps of
  slew at SS once routed; on the same base the repair adds three buffers and the
  placement estimate falls from 588 ps to 159 ps at the worst pin (not yet routed). The
  new cells are then legalized with every base cell locked and a site kept clear on each
  side of each new cell.
- The patch's nets, the nets of the new cells' row neighbours, the base nets whose M1 or
  M2 wires cross a new cell, and those crossing any cell with a pin on one of these nets
  are listed as touched (7,106 nets on R16's base). The route itself takes every signal
  net's wires off, keeps the guides of the base's global route (with the patch's nets
  routed globally in increments), and routes the whole block again. Three ways of routing
  only the touched nets were tried and dropped: with the other nets held as special nets
  the router left corner-spacing and end-of-line violations against their fixed shapes;
  held as signal nets without guides, its first pass ran too slowly to finish; and with
  their wires and guides kept, it stopped twice at DRT-1231 on R16's base, at a register's
  scan-enable pin on a scan-enable net that a new flop had joined, even with the nets
  around that register stripped. A route of the whole block takes as long and as much
  memory as the base's (about 45 minutes and 37 GB).
- Extraction, final timing, GDS, and the views as for the base.

No base cell is moved, resized or removed, and the macros and the clock tree keep their
cells and places; ``signoff/yalu_mbu-eco.toml`` checks that against a copy of the base's
database (``[frozen]``) and bounds the cells added (150) and moved (600).

Model checking
--------------

The bank's batch-buffer life cycle (append, seal by size or by age, drain, free, duplicate
window) is checked in Murphi at two slots and two-entry buffers: one model of the messages
between a bank and its egress engine, and one of the append pipeline cycle by cycle.
``make model`` runs them outside CI in five runs, which took 7 min 25 s together with two
verifier threads. Four runs find no error in ownership, data, order, deadlock or the wait
of a sealed batch. The fifth holds the offer rule from before the fair offer and must
fail on the wait bound, which it does.

The pipeline model follows the bank as section `Queue banks`_ describes it: the head of
the grant FIFO and the word behind it, the head view loaded a cycle ahead with its
bypasses, the append enables and seal term that reach the slots, the registered age
expiry, and the duplicate window with its old bit and tick. Its main property is that in
every reachable state the view equals what the decision would read directly from the slot
registers and the window. The ``bank_pipeline`` run of ``make model`` found no error in
896,604 states (153 s). On a copy of the model before the tick was added, without the
bypass for an append to the same slot, the property failed after 26 states: two words for one slot come back to back,
the first appends, and the view of the second still shows a free buffer at fill count 0
while the slot holds one entry. Each of the other bypasses, removed in the same way, is
reported too.

We had to decide the following when writing the pipeline model.

- The grant FIFO is its head and the word behind it. The third and fourth entries, the
  stage and the credits only decide in which cycle a word comes behind the head, so the
  model lets it come in any cycle in which there is none or the head advances.
- A stalled view keeps a fill count that the slot registers do not give. After a turn
  onto a busy buffer ``head_index`` is 0 while that buffer holds entries. The decision
  does not read it while the head is stalled, and the release that ends the stall clears
  it, so the model compares the fill count, the seal by size and the seal term only for a
  head that can append.
- The ``~seal_term`` term of ``next_step`` is redundant, because a seal of the head's
  append takes the turn branch first. A copy of the model without it finds no error.
- The age compare of the next visited slot is a free input in every cycle, because a
  slot keeps its age while it is not filling. The lookahead's state terms are checked,
  its arithmetic is not.
- The two wait runs have no duplicates, which keeps them well inside the time limit. A
  duplicate only gives a cycle without an append, and the offers do not read the window.
  The ``bank_pipeline`` run keeps them.
- Each cycle chooses whether the next one ticks, in any cycle but the one after a tick,
  because the view, loaded a cycle ahead, masks an old entry at the tick of its load
  cycle or of the decision cycle. On a copy that masks only at the tick of the load
  cycle, as the view did before its mend, the property fails after 878 states.
- The tick made the ``bank_pipeline`` run too long (2,061,116 states in 383 s). That run
  therefore keeps no entries past the read, and the entries that leave the bank are
  checked in the two wait runs only. The read and entry registers feed nothing back into
  the bank.

The models leave out what does not change the life cycle at this size. Slots are
symmetric, so they are written for exactly two slots, and a slot's buffers are renumbered
each cycle so that the active buffer is always buffer 0. Counterexample traces therefore
show renumbered slots and buffers. The duplicate window has one entry and tags are kept as
equal or not, so the view's match against the older entries that an append keeps is not
checked. The testbench checks the window depth (test=duplicates) and the view at full
size. test=age_phase sends runs of updates to one endpoint on consecutive edges across an
age seal, across a full seal and up to a second age visit, and fails on a view that misses
the append in flight. test=age ends with runs of 24 updates to one slot of every bank
while the egress runs, whose seventeenth update meets the slot's first buffer still
draining, or, in some of the runs, released in the cycle of the seal that turns the slot
to it. The models' notes give each run's settings, state count and time.

The models forced one change to the RTL. With urgent offers always first, a sealed
batch of a slot that never became urgent could wait without bound. Every fourth offer
is now a fair one, so a sealed batch is offered within 128 offers of its bank (R06).

Figures from runs
-----------------

Each figure names the run that made it. The run records are in the runs folder.

=====================================================  ==============================  ======================
Figure                                                 Run                             Value
=====================================================  ==============================  ======================
cell count                                             R43 synthesis                   134,517 (R08: 124,749,
                                                                                       R01: 110,503)
``NUM_LANES``                                          R01                             8, see below
``updates_per_cycle``                                  test=workload, commit 2ea38be   1.0000
age seal decision to first beat, idle egress (cycles)  test=age, commit 2ea38be        9 for one or two
                                                                                       entries, one more for
                                                                                       each further two
outline and keep-out                                   R08 floorplan (freeze)          369.8 x 231.1 um,
                                                                                       keep-out 64.4 x 131.8
scan chain lengths                                     R43 stitch                      15 core_clk chains of
                                                                                       2,044 or 2,045 flops,
                                                                                       one reg_clk chain of 147
M6 usage over the macros, channel usage                R15 global route                0.64% of cells above
                                                                                       90%, channels 0.00%
core_clk skew at SS, registers and SRAM clock pins     R45, ``make check-clock``       102.3 ps (budget 80)
detailed-route peak memory                             R45 route, 14 threads           36,830 MiB
static IR drop per rail                                R45, ``signoff run --record``   VDD 1.83%, VSS 2.53%
=====================================================  ==============================  ======================

The cell count is about 2.5 times the plan's estimate. The banks, the crossbar and egress
hold more state than the estimate counted (run R01 gives the breakdown). ``NUM_LANES``
stays 8: six or seven lanes would save about 6,000 cells, far short of the gap, and a full
line would then need two cycles and a second set of credits, which the expander does not
have; the requirement of bursts of eight destinations a cycle also needs eight lanes. The
planned size is corrected to the measured count rather than padded or cut.
