Interface specification
=======================

The context save engine (``cse``) saves the vector registers of one warp of a shader core to memory in
compressed form, and restores a warp's registers from such an image. A register holds 32 lanes of 32
bits. The engine takes each register from the register file as two 512-bit beats, classes it as zero,
uniform or packed, keeps only its nonzero words in an on-chip staging ring, and sends that payload, a
table of per-register descriptors and a header beat on the save stream. A restore takes an image from
the restore stream and writes every register back to the register file.

This document gives what is seen at the ports and in the registers. It is the reference for the
testbench and for the reference model. Internal structure is in the Implementation plan.

Ports
-----

Every output comes from a flip-flop, and every input goes to a flip-flop near its pin, through at most
the small decode of a handshake (a valid, ready or credit, and for ``cmd_ready`` the compare of
``cmd_warp`` with the warps of the commands in the engine). No path runs from an input port to an output
port. All ports are synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - bits
     - meaning
   * - ``core_clk``
     - in
     - 1
     - the only clock, 943 ps (1.06 GHz), or 833 ps in the 1.2 GHz grade
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low (see Reset)
   * - ``rr_valid``
     - in
     - 1
     - register read beat valid
   * - ``rr_ready``
     - out
     - 1
     - register read beat accepted when both are high
   * - ``rr_data``
     - in
     - 512
     - 16 lanes, lane ``16*h + l`` in bits ``[32*l+31:32*l]`` for half ``h``
   * - ``rr_index``
     - in
     - 8
     - register number of the beat
   * - ``wb_valid``
     - out
     - 1
     - write-back beat valid
   * - ``wb_ready``
     - in
     - 1
     - write-back beat taken when both are high
   * - ``wb_data``
     - out
     - 512
     - 16 lanes, same layout as ``rr_data``
   * - ``wb_index``
     - out
     - 8
     - register number of the beat
   * - ``sv_valid``
     - out
     - 1
     - save stream beat, one per cycle at most
   * - ``sv_data``
     - out
     - 512
     - save stream data
   * - ``sv_addr``
     - out
     - 40
     - byte address of the beat (64-byte aligned)
   * - ``sv_first``
     - out
     - 1
     - first beat of a burst
   * - ``sv_last``
     - out
     - 1
     - last beat of a burst
   * - ``sv_credit``
     - in
     - 1
     - one credit returned by the receiver in each cycle it is high
   * - ``rs_valid``
     - in
     - 1
     - restore stream beat valid
   * - ``rs_ready``
     - out
     - 1
     - restore stream beat accepted when both are high
   * - ``rs_data``
     - in
     - 512
     - restore stream data
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - command accepted when both are high
   * - ``cmd_restore``
     - in
     - 1
     - 0 for a save, 1 for a restore
   * - ``cmd_warp``
     - in
     - 6
     - warp number
   * - ``cmd_count``
     - in
     - 9
     - number of registers, 1 to 256
   * - ``cmd_done``
     - out
     - 1
     - one-cycle pulse for each completed command, in command order
   * - ``csr_req``
     - in
     - 1
     - register port request, held until ``csr_ack``
   * - ``csr_write``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 12
     - byte address, bits ``[1:0]`` ignored
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - the read value in the acknowledge of a read, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Valid/ready handshakes follow the usual rules. A source that raises valid holds the beat and keeps
valid high until the handshake. The engine's ready outputs come from flip-flops and may fall without a
handshake.

Sizes and the packing granule
-----------------------------

The RTL parameter ``GRANULE`` is the packing unit in bits. The design is built and taken through sign-off
at ``GRANULE = 32``. The value 64 is also accepted, and 16 is rejected at elaboration because its
descriptor does not fit the descriptor macro. All sizes below follow from ``GRANULE``.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - at 32
     - at 64
   * - units in a register
     - ``U = 1024 / GRANULE``
     - 32
     - 16
   * - descriptor width
     - ``2 + U``
     - 34
     - 18
   * - descriptors in a table beat
     - ``D = floor(512 / (2 + U))``
     - 15
     - 28
   * - words in a stream beat
     - ``P = 512 / GRANULE``
     - 16
     - 8
   * - header and table beats, at most
     - ``1 + ceil(256 / D)``
     - 19
     - 11
   * - staging ring
     - ``64 * U`` words
     - 2,048 words
     - 1,024 words
   * - fill limit of ``rr_ready``
     - staging ring less ``4 * U`` words
     - 1,920 words
     - 960 words
   * - payload words in a header, at most
     - ``256 * U``
     - 8,192
     - 4,096
   * - table region
     - fixed
     - 2,048 bytes
     - 2,048 bytes
   * - payload region
     - fixed
     - 32,768 bytes
     - 32,768 bytes
   * - warp stride
     - table region plus payload region
     - 34,816 bytes
     - 34,816 bytes

In the rest of this document a word is one unit of ``GRANULE`` bits. Sizes that depend on the granule
are given with ``U``, ``D`` and ``P`` or by the rows of this table, and a figure for one granule says
which.

Register classes
----------------

A register is classed when both of its beats have arrived. The classes look at its ``U`` words. Word
``P * h + i`` is bits ``[GRANULE*i+GRANULE-1:GRANULE*i]`` of half ``h`` of the register, so at 32 word
``u`` is lane ``u``, and at 64 it is lanes ``2u`` and ``2u+1``.

.. list-table::
   :header-rows: 1

   * - class
     - code
     - condition
     - mask
     - words stored
   * - zero
     - ``2'b00``
     - every word is zero
     - 0
     - none
   * - uniform
     - ``2'b01``
     - every word equals word 0, and word 0 is nonzero
     - all ones
     - word 0, once
   * - packed
     - ``2'b10``
     - any other register
     - bit ``u`` set when word ``u`` is nonzero
     - each nonzero word, in word order
   * - reserved
     - ``2'b11``
     - never written
     - none
     - none

When ``CTRL.RAW`` is set for a save, every register is classed packed with a mask of all ones, so all
``U`` words are stored, zero words included.

The descriptor of a register is ``{class[1:0], mask[U-1:0]}``, ``2 + U`` bits, the class in the top two
bits.

Save area in memory
-------------------

Each warp ``w`` has a save area at ``A(w) = SAVE_BASE + w * 34816``. The save base is 64-byte aligned,
and all addresses are 40 bits and wrap at 2^40.

.. list-table::
   :header-rows: 1

   * - offset
     - content
   * - 0
     - header beat
   * - 64 + 64 * j
     - table beat ``j``, for ``j`` from 0 to ``ceil(count / D) - 1``
   * - 2048 + 64 * k
     - payload beat ``k``, for ``k`` from 0 to ``ceil(words / P) - 1``

The payload is the stored words of registers 0 to count-1 in register order, packed without gaps, P
words to a beat, word ``P * k + i`` of the payload in bits ``[GRANULE*i+GRANULE-1:GRANULE*i]`` of beat
``k``. The unused words of the last beat are zero.

Table beat ``j`` holds the descriptors of registers ``D * j`` to ``D * j + D - 1``. At 32, register
``15 * j + e`` lies in bits ``[34*e+33:34*e]``, and at 64 register ``28 * j + e`` in bits
``[18*e+17:18*e]``. Entries beyond the last register and the bits above the last entry are zero.

The header beat holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - format, equal to ``GRANULE``
   * - ``[13:8]``
     - warp
   * - ``[24:16]``
     - register count
   * - ``[45:32]``
     - payload words
   * - ``[57:48]``
     - payload beats, ``ceil(words / P)``
   * - all others
     - zero

Commands
--------

A command is taken when ``cmd_valid`` and ``cmd_ready`` are both high. A command is in the engine from
the cycle after its handshake up to and including its ``cmd_done`` cycle. ``cmd_ready`` is a
registered decision on the command presented in the cycle before. It is high in cycle ``t`` exactly
when all of the following held in cycle ``t-1``:

- ``cmd_valid`` was high and no command was taken (``cmd_valid`` and ``cmd_ready`` were not both high).
- ``CTRL.ENABLE`` was set and the engine was out of reset, and cycle ``t`` is not L2 of a reset (see
  Reset).
- Fewer than two commands were in the engine.
- The presented command was not a save of a warp whose restore was in the engine.

So a command is taken in its second cycle on the port at the earliest, and ``cmd_ready`` is low in the
cycle after every handshake. A save of a warp whose restore is in the engine waits on the port, and it
is taken no earlier than the second cycle after that restore's ``cmd_done``. The register file can
therefore read the save's registers from the handshake on, after every write-back of the restore. The
engine samples ``SAVE_BASE`` and ``CTRL.RAW`` when it takes the command, so a later register write
changes only later commands.

``cmd_done`` pulses for exactly one cycle for every command, in the order the commands were taken,
and never for two commands in the same cycle. A save is complete when its header beat has been sent.
A restore is complete when its last write-back beat and its last payload beat have both been taken.

A command whose count is 0 or more than 256 is taken, moves no data, sets ``ERROR.BAD_COMMAND`` and
completes in order. For such a command the register file presents no beat and the load path fetches no
image. The engine takes neither. A beat presented for it would be taken by the next save as its own,
and an image fetched for it would be taken by the next restore, which leaves the restore stream
misaligned until a reset.

Save
----

During a save the engine raises ``rr_ready`` and takes the register read beats of registers 0 to
count-1 in ascending order, two beats for each: lanes 0 to 15, then lanes 16 to 31, both with the
register's number on ``rr_index``. ``rr_ready`` is low whenever no save is taking registers, so the
register file can present register 0 as soon as the command is taken and wait for the handshake.
After the save's last register ``rr_ready`` stays low, and a beat presented then is taken by the next
save, as its own register 0 when its index is 0. The register file presents no beat of a save after
its last register.

A beat is checked against the number the engine expects next. A beat with another number is
accepted and dropped, counted in ``STRAY_BEATS`` and flagged in ``ERROR.STRAY_BEAT``, and the engine
goes on waiting for the expected beat. So a repeated or out-of-order beat changes nothing else. The
index cannot tell the two halves of one register apart, so the register file must withdraw a half
register that is pending when the engine is reset (see Reset).

Within a save the engine takes one register every 2 cycles for any mix of classes, provided that
``rr_valid`` is high and credits come back, counted from the handshake of register 0's first beat to
that of the last register's second beat, divided by count. Between commands the register port waits
(see Ordering between commands).

The staging ring holds ``rr_ready`` low while its fill is above the fill limit (see Sizes and the
packing granule). For cycle ``t`` of a save that owns the ring, the fill ``W(t)`` is the number of words
stored for the registers whose second beat was taken in cycle ``t-6`` or earlier, less ``P`` for each of
the save's payload beats with ``sv_valid`` high in cycle ``t+1`` or earlier. ``rr_ready`` is low in
every cycle in which ``W(t)`` is above the fill limit, and the ring does not hold it low in a cycle in
which ``W(t)`` is at or below it. ``rr_ready`` may also be low for one cycle after a stray beat, and in
the first cycle in which it could rise for a save when the ring's previous owner was a save whose
payload words are not a multiple of ``P``.

The save stream carries the payload beats in order, then the table beats in order, then the header
beat. One beat is sent for each credit (see Save stream).

A save's table and header beats may fall between payload beats of the next save, and the order
between them is free. The image of each save is complete and exact whatever the interleaving.

Save stream
-----------

The credit count starts at zero after reset and rises by one in each cycle in which ``sv_credit``
is sampled high, including the first cycle after reset. Each beat sent spends one credit, and no
beat is sent without one. The receiver returns no credit while ``rst_n`` is low. After reset it
returns its whole depth, at most 64 credits, then one for each beat it has drained.

Every beat carries its own address on ``sv_addr``. Beats form bursts. A beat with ``sv_first`` high
starts a burst at ``sv_addr``; each further beat of the burst lies 64 bytes above the one before;
``sv_last`` ends the burst. A beat may have both. Bursts never nest or interleave, and a burst may have
idle cycles between its beats.

- Every table beat and the header beat is a burst of one beat.
- A payload beat is the last of its burst when it is the save's last payload beat or when the next
  payload beat is not yet complete in the staging ring. Apart from these, where a payload burst ends is
  free. Once a table or header beat is ready, at most one more payload beat is sent before it, and that
  beat ends its burst. The next payload beat then starts a new burst with its own address.
- A save of only zero registers sends no payload beat.

Restore
-------

The restore stream delivers one image, in the layout of the save area: the header beat, the
``ceil(count / D)`` table beats, then the payload beats. The engine takes the header as soon as the
restore starts, then one table beat at most every D cycles (``rs_ready`` is low in between), then
payload beats at up to one a cycle. The engine always takes exactly the number of payload beats
that the header gives.

The header is checked against the command. It matches when the format equals ``GRANULE``, the warp
and the register count equal the command's, the payload words are within their limit (see Sizes and
the packing granule) and the payload beats equal ``ceil(words / P)``.

- On a match, the engine writes back registers 0 to count-1 in ascending order, two beats each, lanes
  0 to 15 then lanes 16 to 31, with the register's number on ``wb_index``. A zero register is written
  as zeros, a uniform register as word 0 in every word, and a packed register with its words in
  the words that its mask names and zeros elsewhere. Once the restore's table is in, it writes back
  one register every 2 cycles for any class mix, while ``rs_valid`` and ``wb_ready`` are high.
- On a mismatch, the engine sets ``ERROR.HEADER_MISMATCH`` and drops the image: it takes the number of
  table beats that the header's count gives (``ceil(count / D)``, with count as received) and the
  number of payload beats that the header gives, writes back nothing and completes the command. An
  image of another warp or size is thus consumed whole, and the stream stays aligned.
- A descriptor with the reserved class is written back as a zero register and sets
  ``ERROR.RESERVED_CLASS``. Table entries beyond the command's count, and the bits above the last
  entry of a table beat, are ignored.
- While it takes the table of a matching header, the engine sums the words that the descriptors of
  registers 0 to count-1 give (the ones of the mask for packed, 1 for uniform, 0 for zero and
  reserved). When this sum differs from the header's payload words, the engine sets
  ``ERROR.PAYLOAD_LENGTH`` before the restore's ``cmd_done``. It writes into the staging ring only the
  payload beats that hold the first ``M`` words, where ``M`` is the smaller of the two counts, and
  discards the payload beats after them without waiting for room in the ring. It still writes back
  every register 0 to count-1, two beats each, in order, and completes with ``cmd_done``. A register
  whose words all lie within the first ``M`` payload words is written back exactly, and a word beyond
  them has undefined data. A matching header never stalls the restore, whatever the table gives, and
  the next restore is exact.

Restores use the restore stream in command order: a restore takes its header only after the older
restore has taken its last payload beat. A restore writes back none of its registers until its whole
table is in. The older restore's write-backs may go on while the table of a restore behind it comes in.

A restore of a warp waits while an older save of the same warp is in the engine: ``rs_ready`` stays
low until that save's ``cmd_done``. The load path must start fetching such an image only after that
``cmd_done``, and must order its reads behind all of the save's stream writes. ``cmd_done`` of a save
means that its last beat has been sent, not that memory holds it.

Ordering between commands
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a save taken while a restore is running
     - ``rr_ready`` stays low until the save starts taking registers, which is after the restore's
       last write-back. Beats presented earlier simply wait.
   * - two commands of the same direction in a row
     - the second one's registers, or payload, start only after the first one's payload has left the
       staging ring, so the ring never holds two commands' words. A save's table and header drain
       while the next command runs.
   * - a restore behind a save
     - the restore takes its header and table while the save runs, and its payload once the save's
       payload has been sent.
   * - a third command
     - waits on the command port (``cmd_ready`` low) and is taken no earlier than the second cycle
       after the oldest command's ``cmd_done``. Each command in the engine has its own descriptor
       store bank, so no command waits for a bank.
   * - a save and a restore of the same warp
     - a restore behind a save waits for the save's ``cmd_done`` on the restore stream, as above. A
       save behind a restore of its warp waits on the command port and is taken no earlier than the
       second cycle after the restore's ``cmd_done``, so the register file presents registers that
       the restore has written.
   * - register-port writes during a command
     - ``SAVE_BASE`` and ``CTRL.RAW`` count from the next command taken. Clearing ``CTRL.ENABLE`` stops
       new commands only.
   * - drain against pack on one staging row
     - a half row is read for the save stream only when every word of it has been written, and no
       earlier than the cycle after its last write. The final, partial beat waits for the save's last
       register.
   * - expansion against refill
     - a half register is read only when the refill has written all of its words, no earlier than the
       cycle after. The refill never writes over words that the expansion has not read.

The rate of one register every 2 cycles holds within a command only. Over a run of commands, counted
from the first register beat of the first command to the last register beat of the last, the gaps
between commands add to it:

- A save's registers start only after the payload of the command before it in the ring has been sent,
  and a restore's payload only after the payload of a save before it has been sent.
- A restore behind a restore takes its header and table only after the older restore's last payload
  beat, one table beat at most every ``D`` cycles, and writes back none of its registers meanwhile.
  This gap grows with the count.
- A third command is taken no earlier than the second cycle after the oldest command's ``cmd_done``,
  and a save's ``cmd_done`` follows its table and header beats.

A full packed image of 256 registers is also 531 stream beats at 32 (a header, 18 table beats and 512
payload beats), so a run of such commands on one stream cannot reach 2 cycles a register at one beat a
cycle.

Latency
-------

Without contention (credits and ``wb_ready`` available, the ring not full):

- Save: from the handshake of a register's second beat to the last staging bank write of its words,
  at most 6 cycles. The bound is 7.
- Restore: from the staging read of a half register to its beat on the write-back port, 3 cycles. The
  bound is 6.

Register port
-------------

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and holds them until
``csr_ack``. The request passes the port registers first, so the engine raises ``csr_ack`` for one cycle,
the second cycle after the request is first presented, with the read data on ``csr_rdata``. A request
presented in cycle E2 or earlier after a reset (see Reset) is acknowledged in cycle E4. A write
takes effect in the cycle of its acknowledge and applies once, although the request is held through
that cycle, so a held write of 1 to an ``ERROR`` bit never clears a flag that is set in the
acknowledge cycle or later. The requester may present the next request in the cycle after
``csr_ack``. Every address is acknowledged. Addresses not in the table read 0 and ignore writes, and writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43530020
     - ``[31:16]`` 0x4353, ``[7:0]`` ``GRANULE``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE: commands are taken. ``[1]`` RAW: saves store every word
   * - 0x008
     - ``SAVE_BASE_LO``
     - RW
     - 0
     - ``[31:6]`` base address bits 31 to 6; ``[5:0]`` read 0
   * - 0x00C
     - ``SAVE_BASE_HI``
     - RW
     - 0
     - ``[7:0]`` base address bits 39 to 32
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` BUSY (a command held), ``[2:1]`` commands held, ``[3]`` a save owns the staging ring,
       ``[4]`` a restore owns the staging ring, ``[5]`` ERROR_PENDING (from release 2.1, see Error
       pending), ``[15:8]`` credit count. A command is held from the
       cycle after its handshake through the cycle before its ``cmd_done``, one cycle less than it is
       in the engine. A read shows the cycle in which the request is first presented.

       Commands own the staging ring one at a time, in command order, and a command with a bad count
       never owns it. Between two owners both bits are clear for at least two cycles. Bit 3 rises in
       the fourth cycle after the save's handshake, or in the third cycle after the last cycle with the
       previous owner's bit set when that is later. It stays set through the later of the cycle in
       which the save's last payload beat is on ``sv_valid`` and the ninth cycle after the handshake of
       its last register's second beat. Bit 4 rises in the cycle in which ``rs_ready`` rises for the
       restore's first payload beat, or 11 cycles before the first ``wb_valid`` for a matching image
       without payload beats. It stays set through the later of the cycle after the restore's last
       write-back beat is taken and the third cycle after its last payload beat is taken. A dropped
       image without payload beats sets bit 4 for two cycles. The restore's ``cmd_done`` comes two
       cycles after the last cycle with bit 4 set, or in the cycle after the older command's
       ``cmd_done`` when that is later.

       The credit count in a read presented in cycle ``P`` is the number of cycles from E0 (see Reset)
       through ``P-2`` with ``sv_credit`` high, less the number of beats with ``sv_valid`` high in cycle
       ``P+3`` or earlier.
   * - 0x014
     - ``ERROR``
     - W1C
     - 0
     - ``[0]`` STRAY_BEAT, ``[1]`` HEADER_MISMATCH, ``[2]`` RESERVED_CLASS, ``[3]`` PAYLOAD_LENGTH,
       ``[4]`` BAD_COMMAND
   * - 0x018
     - ``ERROR_INFO``
     - RO, write clears
     - 0
     - ``[31]`` VALID, ``[17]`` NO_COMMAND, ``[16]`` RESTORE, ``[13:8]`` WARP, ``[4:0]`` FLAGS in the bit
       order of ``ERROR`` (from release 1.2, see First error)
   * - 0x020
     - ``SAVES``
     - RO, write clears
     - 0
     - saves completed, commands with a bad count included
   * - 0x024
     - ``RESTORES``
     - RO, write clears
     - 0
     - restores completed, dropped images and commands with a bad count included
   * - 0x028
     - ``REGISTERS_SAVED``
     - RO, write clears
     - 0
     - registers taken by saves
   * - 0x02C
     - ``REGISTERS_RESTORED``
     - RO, write clears
     - 0
     - registers written back
   * - 0x030
     - ``WORDS_SAVED``
     - RO, write clears
     - 0
     - payload words stored by saves
   * - 0x034
     - ``STRAY_BEATS``
     - RO, write clears
     - 0
     - register read beats dropped

Bits that the table does not name read 0 and ignore writes.

Counters are 32 bits and wrap. A counter that is written and counts in the same cycle is cleared. An
``ERROR`` bit that is set by hardware in the cycle it is written with 1 stays set.

First error
~~~~~~~~~~~

From release 1.2, ``ERROR_INFO`` records the first error after it was last cleared and the command that
the error belongs to, so that software can tell which warp's image to discard or save again.

- A flag is raised in the cycle at whose end ``ERROR`` takes it, so ``ERROR_INFO`` captures at the
  same edge as ``ERROR`` sets its bit. Flags are of one capture cycle only when they reach ``ERROR`` at
  the same edge.
- ``VALID`` is set when hardware raises any ``ERROR`` flag while ``VALID`` is clear. The capture is
  made on the raising event, whether or not that bit of ``ERROR`` is already set, so a second
  RESERVED_CLASS after ``ERROR_INFO`` was cleared, with ``ERROR`` left set, is captured. While
  ``VALID`` is set, every field keeps its value, whatever else is flagged.
- ``FLAGS`` holds the flags that hardware raised in the capture cycle for the captured command, and
  ``WARP`` and ``RESTORE`` give that command's warp and direction.
- Each flag belongs to the command whose work raised it, which is not always the one that owns the
  restore stream at that moment. HEADER_MISMATCH belongs to the restore whose header was checked.
  RESERVED_CLASS and PAYLOAD_LENGTH belong to the restore whose registers the expansion is writing
  back, which owns the staging ring and may already have handed the restore stream to the next
  restore. BAD_COMMAND belongs to the command that was taken with the bad count, a save or a restore.
- STRAY_BEAT belongs to no command. When it is the only flag raised in the capture cycle,
  ``NO_COMMAND`` is set and ``WARP`` and ``RESTORE`` are 0. When a command's flag is raised in the same
  cycle, that command is captured and ``FLAGS`` leaves STRAY_BEAT out.
- When flags of both commands in the engine are raised in one cycle, the older command (in command
  order) is captured and ``FLAGS`` holds only its flags. The younger command's flags are set in
  ``ERROR`` as usual. This happens when a command's BAD_COMMAND reaches ``ERROR`` at the edge of a
  restore's flag, and when a younger restore's HEADER_MISMATCH reaches it at the edge of an older
  restore's RESERVED_CLASS or PAYLOAD_LENGTH.
- A write of any value clears ``ERROR_INFO`` and takes effect as a write to ``ERROR`` does. When
  hardware raises a flag in the cycle in which the write takes effect, that cycle's flags are captured
  instead, as ``ERROR`` keeps a flag that hardware sets in the cycle in which it is written. Writes to
  ``ERROR`` leave ``ERROR_INFO`` as it is, and writes to ``ERROR_INFO`` leave ``ERROR`` as it is.
- A read returns ``ERROR_INFO`` with the same timing as a read of ``ERROR``, and reset clears both.

Error pending
~~~~~~~~~~~~~

From release 2.1, ``STATUS[5]`` (ERROR_PENDING) is 1 when any bit of ``ERROR`` is set and 0 otherwise,
so that software which polls ``STATUS`` sees an error without reading ``ERROR``. The bit is read-only
and 0 after reset, and writes to ``STATUS`` are still ignored. Every other register, field and timing
is as in release 2.0.

The bit is formed in the read path from the ``ERROR`` register itself. ``ERROR`` takes a flag at the end
of the cycle in which it is raised, and a request reaches the read path one cycle after it is first
presented. A ``STATUS`` read therefore shows the flags raised up to and including the cycle in which
its request is first presented. This is the cycle that bits 0 to 4 show, and bit 5 is 1 exactly when a
read of ``ERROR`` first presented in the same cycle would return a nonzero value.

The table gives the outcome of each case, where cycle P is the cycle in which the ``STATUS`` request is
first presented.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - ``STATUS[5]``
   * - no bit of ``ERROR`` set
     - 0
   * - one bit of ``ERROR`` set, for each of the five
     - 1
   * - a W1C write of 1 to the other four bits while one bit is set
     - 1
   * - two bits set, and one of them cleared by a W1C write
     - 1
   * - the last set bit cleared by a W1C write
     - 0 in the next read, presented in the cycle after the write's ``csr_ack`` or later
   * - a held W1C write of 1 to a bit whose flag hardware raises in the cycle before the write's
       ``csr_ack``
     - 1, as ``ERROR`` keeps the flag
   * - the same write, with the flag raised one cycle earlier
     - 0, as ``ERROR`` clears the flag
   * - ``ERROR`` clear, and a flag raised in cycle P
     - 1 in this read
   * - ``ERROR`` clear, and a flag raised in cycle P+1
     - 0 in this read, and 1 in the next read
   * - a write of any value to ``ERROR_INFO`` alone, with a bit of ``ERROR`` set or with none
     - unchanged. The bit follows ``ERROR``, so it is 0 while ``ERROR_INFO`` still holds a record
       whose flags have been cleared from ``ERROR``
   * - a write of any value to ``STATUS``
     - unchanged
   * - a reset while a bit of ``ERROR`` is set, and a read first presented in cycle L0 or earlier (see
       Reset)
     - 1, as the read is acknowledged in cycle L2 at the latest, before the reset reaches the
       register port, and shows the flags from before the reset
   * - a reset while a bit of ``ERROR`` is set, and a read first presented in a cycle from L1 through
       E2, which is acknowledged in cycle E4, and the reads that follow it
     - 0 until hardware raises a new flag

No fixed latency from an event (a register read beat, a header, a descriptor or a command) to its flag
is specified. Because every input passes a flip-flop first, a flag is raised no earlier than the cycle
after the event that causes it. A testbench finds a flag's cycle by sweeping the event over the cycles
around the request and reading ``ERROR`` at the same offset as each ``STATUS`` read. Each ``STATUS[5]``
must then equal that ``ERROR`` read, in the read and in the next one, and a read whose request is first
presented in the cycle of the event or earlier shows 0 for that flag.

Reset
-----

``rst_n`` is sampled by ``core_clk``. It must stay low for at least 4 rising edges. The engine has one
reset, so a reset of the engine alone is a reset of all of it.

Cycles are named by the rising edge that starts them. L1 is the first rising edge that samples
``rst_n`` low, and cycle L0, in which ``rst_n`` is first low, ends at L1. E1 is the first rising edge
that samples ``rst_n`` high, and cycle E0, in which ``rst_n`` is first high again, ends at E1. The
engine is in reset from cycle L2 through cycle E1, and out of reset from cycle E2 on.

- Every command in the engine is dropped without ``cmd_done``. All pointers, counts, the credit count,
  ``CTRL``, ``SAVE_BASE``, ``ERROR``, ``ERROR_INFO`` and the counters return to zero. SRAM contents are kept but are
  not used again.
- In every cycle from L2 through E2, ``rr_ready``, ``rs_ready`` and ``cmd_ready`` are low, so no port
  takes a transfer while the engine is in reset. From L3 through E2, ``csr_ack``, ``sv_valid``,
  ``wb_valid`` and ``cmd_done`` are low as well. A transfer taken in cycle L0 or L1 is lost with the
  rest of the engine's state, and a command taken there gets no ``cmd_done``.
- A command that is still presented in cycle L2 is not taken during the reset. Its source may hold it
  through the reset, and it is taken once ``CTRL.ENABLE`` is set again and then completes with
  ``cmd_done``.
- From edge L3 on, ``sv_first``, ``sv_last``, ``sv_addr`` and ``wb_index`` are 0 until the first
  beat of their port. ``sv_data`` and ``wb_data`` are qualified by their valid only.
- A register request first presented in cycle L0 or earlier is served before the reset reaches the
  register port. It is acknowledged in the second cycle after it, in cycle L2 at the latest, and a read
  returns the values from before the reset. A request first presented in any cycle from L1 through E2
  is held through the reset and acknowledged in cycle E4, and a read returns the values after reset. A
  request first presented in cycle E3 or later is acknowledged in the second cycle after it.
- ``CTRL.ENABLE`` is clear after reset, so ``cmd_ready`` is first high in cycle E5, when a write that
  sets ``CTRL.ENABLE`` is presented in cycle E2 or earlier and a command is presented in cycle E4 or
  earlier. ``rr_ready`` is high no earlier than the fifth cycle after the handshake of a save, so
  not before cycle E10.
- A credit is counted when ``sv_credit`` is sampled high at E1 or a later edge, that is, from cycle E0
  on. A credit sampled at an earlier edge is not counted.
- The engine's peers share ``rst_n``. While it is low, the register file withdraws ``rr_valid`` and
  holds no beat across the reset, the save stream receiver returns no credit, and the restore stream
  source drops its pending image and outstanding fetches and presents nothing. After reset each
  peer starts afresh: the receiver returns its whole depth, and the other ports wait for ready.

Scan
----

Every flip-flop is a scan flip-flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted on
the rising edge of ``core_clk`` while ``scan_en`` is high, at up to 100 MHz. ASAP7's scan flop has only
an inverting output, so a chain may invert its data. The chain lengths and order are given by the
layout and written with it. Clock gates open while ``scan_en`` is high. The SRAM macros are not in the
chains. ``scan_en`` must be low in functional operation.
