Yalu-MBU interface
==================

Yalu-MBU has an ingress stream and an egress stream on ``core_clk``, a register port on
``reg_clk``, and test pins. This document states what is seen at the ports of ``yalu_mbu``
and in its registers. The design behind it, the cycle table and the timing budgets are in
the specification.

Ports
-----

================  ===  =====  ========  ========================================================
Port              Dir  Width  Clock     Meaning
================  ===  =====  ========  ========================================================
``core_clk``      in   1                core clock, 943 ps
``core_rst_n``    in   1                core reset, active low, asserted asynchronously,
                                        released synchronously inside
``reg_clk``       in   1                register port clock, 4 ns, asynchronous to ``core_clk``
``reg_rst_n``     in   1                register port reset, active low, asserted
                                        asynchronously, released synchronously inside
``in_valid``      in   1      core_clk  an update is offered
``in_data``       in   128    core_clk  the update (section `Ingress`_)
``in_ready``      out  1      core_clk  the unit takes an update at this edge if ``in_valid`` is
                                        high
``out_valid``     out  1      core_clk  a beat is offered
``out_data``      out  256    core_clk  four entries, entry ``i`` in bits [64i+63:64i]
``out_endpoint``  out  8      core_clk  the batch's endpoint ``e``, {slot [7:3], bank [2:0]}, on
                                        every beat
``out_keep``      out  4      core_clk  valid entries of the beat, packed from entry 0 (0001,
                                        0011, 0111 or 1111)
``out_last``      out  1      core_clk  last beat of the batch
``out_aged``      out  1      core_clk  the batch was sealed by age, the same on every beat
``out_ready``     in   1      core_clk  the transmit pipeline takes the beat at this edge if
                                        ``out_valid`` is high
``reg_req``       in   1      reg_clk   four-phase request
``reg_write``     in   1      reg_clk   1 for a write, 0 for a read
``reg_addr``      in   16     reg_clk   word address
``reg_wdata``     in   32     reg_clk   write data
``reg_ack``       out  1      reg_clk   four-phase acknowledge
``reg_rdata``     out  32     reg_clk   read data, valid while ``reg_ack`` is high after a read
``scan_en``       in   1                shift enable, also the test enable of every clock gate
``scan_mode``     in   1                test mode, bypasses both reset synchronizers with the
                                        reset pins
``scan_in``       in   16               chain inputs, 15 chains on core_clk and one on reg_clk
``scan_out``      out  16               chain outputs, in the order of ``scan_in``
================  ===  =====  ========  ========================================================

A transfer on either stream happens at a ``core_clk`` edge at which valid and ready are both
high. The sender may drop ``in_valid`` before a handshake. Only a handshake transfers an
update. ``in_ready`` does not depend on ``in_valid``, and ``out_valid`` does not depend on
``out_ready``, in the same cycle. In functional mode ``scan_en`` and ``scan_mode`` are low.

Ingress
-------

============  =========  ========================================================
Field         Bits       Use
============  =========  ========================================================
group ID      [23:0]     [23:9] compared with ``GROUP_BASE``, [8:0] indexes the
                         group table
vertex key    [53:24]    copied to every entry
reduction op  [55:54]    copied to every entry
value         [87:56]    copied to every entry
tag           [103:88]   duplicate matching, not delivered
reserved      [127:104]  ignored
============  =========  ========================================================

- ``in_ready`` is high only while ``CONTROL.ENABLE`` is 1, the core has loaded its shadows
  since its last reset, the skid buffer has room, and the core's reset is not holding the
  port closed.
- Every accepted update counts as an ingress update. At its handshake, group ID [23:9] is
  compared with the ``GROUP_BASE`` that the core holds in that cycle. A miss is dropped and
  counted as a group miss. A hit goes on with the result of that check, whatever
  ``GROUP_BASE`` does later.
- A hit whose descriptor is a list error is dropped and counted as a list error.
- Every other hit produces one copy for each valid destination of its list, in list order.

Group table and adjacency lists
-------------------------------

A descriptor (``GROUP_TABLE[g]``, 32 bits):

==========  =======  ========================================================
Field       Bits     Use
==========  =======  ========================================================
first line  [9:0]    first adjacency line of the list, 0 to 1,023
count       [22:10]  number of destinations, 1 to 4,096
reserved    [30:23]  stored and read back, ignored
valid       [31]     1 for a usable descriptor
==========  =======  ========================================================

The descriptor is a list error when valid is 0, count is 0, count is above 4,096, or
``first + ceil(count / 8) - 1`` is above 1,023.

An adjacency line holds eight 16-bit entries. ``ADJACENCY[L][p]`` holds entry ``2p`` in bits
[15:0] and entry ``2p + 1`` in bits [31:16]. In an entry, bits [7:0] name the endpoint, bits
[14:8] are ignored and bit 15 marks it valid. Destination ``i`` (``0 <= i < count``) is entry
``i mod 8`` of line ``first + i / 8``. An entry with bit 15 clear is skipped and produces no
copy. Entries of the last line beyond the count are ignored.

Both tables keep their contents through either reset. They are not initialized at power up,
so software writes every descriptor that traffic can reach, and every line that a valid
descriptor names.

Egress
------

An entry is 64 bits: value [31:0], key [61:32], op [63:62].

- A batch holds ``n`` = 1 to 8 entries of one endpoint, in the order in which they were
  appended. It leaves as ``ceil(n / 4)`` beats. Beat 0 carries entries 0 to 3 and beat 1
  entries 4 to 7. ``out_keep`` marks the beat's valid entries from entry 0, and the
  ``out_data`` bits of entries that are not kept are undefined.
- ``out_endpoint`` and ``out_aged`` are the same on every beat of a batch, and ``out_last``
  is set on its last beat only.
- The beats of a batch are consecutive handshakes. No beat of another batch comes between
  them.
- Once ``out_valid`` is high, it stays high with ``out_*`` unchanged until the handshake,
  unless a core reset cuts the batch.
- A batch of eight entries is sealed as full and has ``out_aged`` = 0. A batch of fewer
  than eight entries was sealed by age and has ``out_aged`` = 1.
- Batches of one endpoint leave in the order in which they were sealed. Order between
  endpoints is free.
- Every entry that a bank appends leaves exactly once after its batch has sealed, unless a
  core reset clears it first.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake. Inputs are sampled on rising edges of
``reg_clk``, and outputs change after them.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Phase
     - Requester
     - Unit
   * - 1
     - raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all
       four until phase 3
     -
   * - 2
     -
     - performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` is valid
       from the rise of ``reg_ack`` until its fall.
   * - 3
     - drops ``reg_req`` once it has seen ``reg_ack`` high
     -
   * - 4
     -
     - drops ``reg_ack`` once it has seen ``reg_req`` low
   * - next
     - may raise ``reg_req`` again once it has seen ``reg_ack`` low
     -

- ``reg_ack`` rises, at the earliest, after the ``reg_clk`` edge that first samples
  ``reg_req`` high. The latency is not fixed. It includes the crossings into the core and back for every address
  from 0x0100 up, and a shadow load for a write to ``GROUP_BASE`` or ``AGE_LIMIT``.
- With both domains out of reset and the core loaded, every access completes within 32
  ``reg_clk`` cycles, from the edge that first samples ``reg_req`` high to the rise of
  ``reg_ack``. ``reg_ack`` falls after the first edge that samples ``reg_req`` low. A
  testbench may treat a longer access as hung.
- The unit serves one access at a time, so accesses complete in the order issued.
- A table write is in its macro before its ``reg_ack`` rises, so a later read returns the
  new value, and a list walk that reads the line after the acknowledge uses it.
- A write to ``GROUP_BASE`` or ``AGE_LIMIT`` is acknowledged only after a shadow load that
  started after the write has completed in the core. The core uses the new value from then.
- A write to ``CONTROL`` is acknowledged without waiting for the core. ``in_ready`` follows a
  change of ENABLE within six ``core_clk`` cycles of the ``reg_clk`` edge that made it.
- Every access from 0x0100 up waits, with ``reg_ack`` low, while the core is in reset or has
  not loaded its shadows since its reset. The core has loaded its shadows within 12
  ``reg_clk`` cycles of the later release. Accesses below 0x0100 are served in the reg_clk
  domain, apart from the load that a ``GROUP_BASE`` or ``AGE_LIMIT`` write waits for.

Register map
~~~~~~~~~~~~

===============  ========================  ======  ======  ============================================
Address          Name                      Access  Reset   Contents
===============  ========================  ======  ======  ============================================
0x0000           ``CONTROL``               rw      0       bit 0 ENABLE, the ingress accepts updates.
                                                           Bit 1 SMALL_BATCH, seal at four entries, in
                                                           the ECO revision (section Small-batch
                                                           mode). The base reads it as 0 and ignores
                                                           writes. Other bits read 0.
0x0001           ``GROUP_BASE``            rw      0       bits [14:0], compared with group ID [23:9].
                                                           Other bits read 0.
0x0002           ``AGE_LIMIT``             rw      0x1000  bits [12:0] in core cycles, of which [12:5]
                                                           are used as ``L``. ``L`` = 0 disables the
                                                           age seal. Other bits read 0.
0x0100 + 8b + c  bank ``b`` counter ``c``  ro      0       ``b`` = 0 to 7, ``c`` as in the counter
                                                           table, ``c`` = 5 to 7 read 0
0x0140 + c       unit counter ``c``        ro      0       ``c`` as in the counter table, ``c`` = 6 and
                                                           7 read 0
0x1000 + g       ``GROUP_TABLE[g]``        rw      kept    ``g`` = 0 to 511, one descriptor
0x2000 + 4L + p  ``ADJACENCY[L][p]``       rw      kept    ``L`` = 0 to 1,023, ``p`` = 0 to 3, entries
                                                           ``2p`` and ``2p + 1`` of line ``L``
any other                                                  reads 0, writes ignored, acknowledged
===============  ========================  ======  ======  ============================================

``CONTROL``, ``GROUP_BASE`` and ``AGE_LIMIT`` are reset by ``reg_rst_n`` and read back the
value written, not the core's shadow. The age seal window that ``L`` sets is given in the
specification, section Age seal.

Counters
~~~~~~~~

Every counter is 32 bits, counts up by one for each event, wraps from 2^32 - 1 to 0, is
cleared by a core reset and is kept through a register-port reset. Writes to counters are
ignored and acknowledged. A read returns the count at one cycle during the access.

======  ==================  ========================================================
``c``   Counter             Event
======  ==================  ========================================================
bank 0  appends             an entry is appended to a buffer of the bank
bank 1  duplicates          a copy is dropped by the duplicate window
bank 2  full seals          a buffer seals with eight entries, including a seal that
                            the age term also asks for
bank 3  age seals           a buffer with fewer than eight entries seals by age
bank 4  stall cycles        a cycle in which the bank holds its grant because both
                            buffers of the slot are busy
unit 0  ingress updates     an ingress handshake, hit or miss
unit 1  group misses        an accepted update outside the group window
unit 2  list errors         a hit dropped for its descriptor
unit 3  egress batches      an egress handshake with ``out_last`` high
unit 4  egress beats        an egress handshake
unit 5  egress idle cycles  a cycle with ``out_valid`` low while a complete batch
                            waits to be sent: the output stage holds a chosen batch
                            whose first beat it has not sent, or an egress engine
                            holds a batch with every entry loaded that the output
                            stage has not chosen
======  ==================  ========================================================

The egress idle counter counts the output bubbles that the unit adds while it has a batch to
send. ``out_ready`` takes no part in it, because a beat that ``out_ready`` holds keeps
``out_valid`` high. The output stage chooses a batch in the cycle in which its last entry is
written into the engine, and sends the first beat into the output register in the next
cycle. A batch that finds the output register empty is therefore counted for exactly one
cycle, the cycle before its first beat appears, and a complete batch never waits unchosen
while nothing is chosen. Outside a core reset the count equals the number of ``core_clk``
cycles in which ``out_valid`` is low and is high in the next cycle. Each gap in the output
stream counts once, however long it is, since the cycles before the next batch is complete
have nothing to send. The testbench keeps the same count at the port and compares it with
the counter (test=idle_count, and every run that checks the counters at its end).

Without a reset in between, the sum over the banks of appends and duplicates equals the
number of valid destinations of the updates that passed the window and the descriptor
check, once the unit has drained. Once every batch has sealed and left, appends equal the
entries that leave, and full plus age seals equal egress batches.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A table access to a macro that a list walk or a lookup is reading (R8)
     - The access takes the macro between two line reads of the walk, or in a cycle with
       no lookup read. Every line that a walk reads is wholly the old or wholly the new
       content. The access completes and no copy is lost.
   * - A descriptor write and a lookup of the other descriptor in the same word
     - The write is a read-modify-write of the 64-bit word. No other write can come between
       its read and its write, so the other descriptor is kept. A lookup between them reads
       the old word.
   * - A table write while updates that use it are in flight
     - Each update uses the descriptor as it was at its lookup, and each line as it was at
       its read. Software that needs a group changed for all traffic at once clears ENABLE
       and lets the unit drain first.
   * - Two updates to one endpoint (R13)
     - Order free. Their copies can arrive at the bank in either order, and the two
       entries can leave in either order, in one batch or two. Each endpoint's entries are
       compared as a set.
   * - A copy whose {endpoint, tag} matches an earlier append to that endpoint (S3)
     - Dropped if the earlier append is among the bank's last eight appends and at most
       1,024 cycles older. Appended if it is 2,048 cycles or more older, or eight or more
       appends of the bank came between. Between 1,024 and 2,048 cycles, either outcome.
       Cycles count between the two append decisions.
   * - An age seal and an append to the same slot in one cycle
     - The append lands in the buffer and the batch is sealed by age. If the append is the
       eighth entry, it is a full seal and ``out_aged`` is 0.
   * - An append to a slot whose two buffers are both sealed or draining
     - The copy waits in its grant, and the bank takes nothing new until it moves. Nothing
       is lost. A duplicate is dropped even when both buffers of its slot are busy.
   * - A ``GROUP_BASE`` write, acknowledged, then ENABLE set (S4)
     - Every update accepted after ENABLE has taken effect is checked against the new
       ``GROUP_BASE``.
   * - A ``GROUP_BASE`` write while the ingress is open
     - An update is checked against the value that the core holds at its handshake. Updates
       before the shadow load use the old value and later ones the new value.
   * - An ``AGE_LIMIT`` write while buffers are filling
     - The new ``L`` applies at every visit after the shadow load. A buffer whose age count
       already passes it seals at its next visit.
   * - ENABLE cleared while updates are in flight
     - ``in_ready`` falls. Every accepted update is still delivered. A part-filled batch
       leaves when its age expires, or stays until it fills if ``L`` is 0.
   * - A counter read in the cycle of its event
     - Either the count before or after the event.

Resets
------

At the ports
~~~~~~~~~~~~

No port completes a transfer at an edge where the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Reset asserted
     - While in reset
     - After release
   * - ``in_ready``
     - falls with ``core_rst_n``, and within six ``core_clk`` cycles of the third ``reg_clk``
       edge after ``reg_rst_n`` falls
     - low
     - low until ENABLE is 1 and the core has loaded its shadows. The core has loaded its
       shadows within 12 ``reg_clk`` cycles of the later release.
   * - ``out_valid``
     - falls with ``core_rst_n``. A batch that was cut is lost, and no beat with
       ``out_last`` follows.
     - low
     - the next beat starts a new batch
   * - ``reg_ack``
     - falls with ``reg_rst_n``
     - low
     - rises only for an access that is started, or restarted, after the release
   * - ``out_data`` and the other outputs
     - undefined while their valid or acknowledge is low
     -
     -

- "Falls with" means through the reset synchronizer's clear and one gate, without a clock
  edge. At every edge at which a domain's reset pin is low, its ports complete no transfer.
  In the netlist the pin must fall at least the pin-to-port delay before the edge. A
  transfer at an edge closer to the fall may still complete, and it is then lost with the
  rest of the domain's state, like any transfer accepted before the reset.
- The transmit pipeline discards any batch that it has open when ``core_rst_n`` is asserted.
- A register-port reset alone does not stop the core. Updates accepted before ENABLE
  falls are delivered.
- Each reset must last at least its minimum length, with its clock running (the
  specification, section Resets). Either may come alone, or both together in any overlap or
  order.
- The requester may raise ``reg_req``, and the sender ``in_valid``, in the first cycle after
  a release. The access or update waits until the unit can serve it.

Register transfers
~~~~~~~~~~~~~~~~~~

A reset of either domain may fall in any cycle of a register transfer. A write is then
performed completely or not at all, and never at another address or with other data. A
read returns correct data, or stays pending and completes after the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Access
     - Outcome
   * - core
     - table write
     - The write is performed completely, once or twice with the same data, before
       ``reg_ack`` rises. If its acknowledge had not crossed before the reset, ``reg_ack``
       waits until the core is out of reset and loaded.
   * - core
     - table or counter read
     - ``reg_ack`` waits. The data is read before the reset, if its acknowledge had already
       crossed, or after it. A counter read after the reset counts from 0.
   * - core
     - ``CONTROL``, reads below 0x0100
     - Not affected.
   * - core
     - ``GROUP_BASE`` or ``AGE_LIMIT`` write
     - ``reg_ack`` waits for a shadow load after the core's reset, which carries the new
       value.
   * - reg
     - any, ``reg_req`` held through the reset
     - ``reg_ack`` falls. After the release the access starts again and completes with
       correct data. A write may be performed twice with the same data.
   * - reg
     - any, ``reg_req`` dropped during the reset
     - A table write is performed completely or not at all. Read data is not returned.
       ``CONTROL``, ``GROUP_BASE`` and ``AGE_LIMIT`` hold their reset values. Until the
       shadows reload, the core keeps the ``GROUP_BASE`` and ``AGE_LIMIT`` of before the
       reset.
   * - both
     - any
     - As a register-port reset, and accesses from 0x0100 up wait until the core is loaded.

An acknowledge answers only the access that it belongs to. The specification, section
Resets, gives the rules of the crossing that ensure this.

Small-batch mode (ECO revision)
-------------------------------

The ECO revision adds ``CONTROL`` bit 1, SMALL_BATCH. While it is 1, every bank seals a
buffer by size at its fourth entry instead of its eighth. In the base revision the bit reads
0 and ignores writes. Everything else in this document holds for both revisions.

- A batch sealed by size has ``out_aged`` = 0 and counts as a full seal, at four entries too.
  While the bit is 1 and has not changed over the batch's buffer, such a batch holds four
  entries, and a batch sealed by age holds one to three.
- Append decisions use a new value of the bit within six ``core_clk`` cycles of the
  ``reg_clk`` edge that writes it, so it is in force before ``reg_ack`` falls.
- ``reg_rst_n`` clears the bit. ``core_rst_n`` does not change it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - SMALL_BATCH set while a buffer holds zero to three entries
     - The buffer seals by size when its fourth entry is appended (test=small_seal).
   * - SMALL_BATCH set while a buffer holds four to seven entries
     - Nothing seals when the bit changes. The next append to the slot seals the buffer by
       size with five to eight entries. If the slot's age expires first, the buffer seals
       by age with the entries that it holds (test=small_fill).
   * - SMALL_BATCH cleared while a buffer holds one to seven entries
     - The buffer fills to eight entries, or seals by age, as in the base. It can hold four
       to seven entries only if the bit rose over them and no append came since
       (test=small_fill).
   * - SMALL_BATCH changed while updates flow
     - Every entry leaves exactly once. A batch sealed by size holds four to eight entries
       if one of them was accepted before the ``reg_ack`` of the ``CONTROL`` write fell. A
       batch whose entries were all accepted later follows the new value
       (test=small_traffic).
   * - ``reg_rst_n`` alone while SMALL_BATCH is 1
     - The bit reads 0 from the release on, and the banks seal at eight entries from before
       the release until software sets the bit again. Buffers keep their entries. Those
       that hold one to three fill to eight, or seal by age with the ``AGE_LIMIT`` that the
       core holds, the reset value once the shadows have reloaded (test=small_reg_reset).
   * - ``core_rst_n`` alone while SMALL_BATCH is 1
     - The buffers are cleared as in the base. The bit keeps its value, and buffers filled
       after the reset seal at four entries (test=small_core_reset).
   * - A ``CONTROL`` write in the first ``reg_clk`` cycle after either reset ends
     - It is served as in the base, and the new value holds for appends decided six
       ``core_clk`` cycles after its ``reg_clk`` edge. A buffer that kept one to three
       entries through a register-port reset seals at four again once the bit is set
       (test=small_reg_reset, test=small_core_reset).
