Sustained throughput over runs of commands
==========================================

The requirement asks for one register every 2 cycles sustained in either direction, for any mix of
classes. The sign-off goals and the locked bench measure inside one command, from the first register
handshake to the last, and give 2.0 in both directions. We measured runs of commands at the ports to
see what a register file and a load path get when commands follow each other.

Bench
-----

``make throughput`` runs ``scripts/throughput_tb.sv`` at GRANULE 32 with every peer at full speed: the
register file presents each beat as soon as it can, the save stream receiver returns 64 credits after
reset and then one for each beat, ``wb_ready`` is always high, and the restore source replays a warp's
save area as soon as its restore is taken. Images for the restores come from preparation saves that
lie outside the measured window, and each case starts after a reset. The figure is the number of
cycles from the handshake of the first register beat of the first command (on ``rr`` for a save, on
``wb`` for a restore) to the handshake of the last register beat of the last command, over the number
of registers. Every write-back is compared with the saved register, every saved image beat with the
image built from the register contents, and ``cmd_done`` and ``ERROR`` are checked for each command.

Full packed registers have 32 nonzero lanes, not all equal. The mixed pattern repeats twelve kinds
(three zero, three uniform, six packed with different masks) and gives about 2,500 words a warp.

Results
-------

From ``make throughput`` at 97227a7, 30,293 simulated cycles:

.. list-table::
   :header-rows: 1

   * - case
     - registers
     - cycles
     - cycles a register
   * - save then save, full packed
     - 512
     - 1,040
     - 2.03
   * - save then restore, full packed
     - 512
     - 1,050
     - 2.05
   * - restore then restore, mixed
     - 512
     - 1,037
     - 2.03
   * - restore then restore, full packed
     - 512
     - 1,309
     - 2.56
   * - restore then save, full packed
     - 512
     - 1,027
     - 2.01
   * - one full packed restore, from its header beat
     - 256
     - 802
     - 3.13
   * - four saves, full packed
     - 1,024
     - 2,136
     - 2.09
   * - four restores, full packed
     - 1,024
     - 2,905
     - 2.84
   * - four restores, mixed
     - 1,024
     - 2,089
     - 2.04
   * - save, restore, save, restore, full packed
     - 1,024
     - 2,105
     - 2.06
   * - eight saves of 16 registers, full packed
     - 128
     - 404
     - 3.16
   * - eight restores of 16 registers, full packed
     - 128
     - 465
     - 3.63

No case meets 2 cycles a register. Inside each command both directions run at 511 cycles for 512
beats, so all of the excess lies in the gaps between commands:

- A restore behind a restore takes its header 7 cycles after the older restore's last payload beat,
  then its 18 table beats 16 cycles apart, and its first write-back comes 287 cycles after the older
  restore's last. This is the largest loss, and it grows with the count.
- A save's registers start 4 cycles after the older save's last payload beat. In a run of saves each
  payload after the first takes 531 cycles for 512 beats, because the older save's table and header
  beats share the save stream, so the gap grows from 18 to 37 cycles.
- A restore's payload waits for the payload of a save before it (a gap of 28 cycles), and a save's
  registers start 5 cycles after a restore's last write-back.
- With short commands, the third command waits for the second cycle after the oldest ``cmd_done``, and
  a save's ``cmd_done`` follows its two table beats, 22 cycles apart, and its header.

A full packed image of 256 registers is 531 stream beats at 32, so a run of such commands cannot reach 2
cycles a register at one beat a cycle on either stream, however the engine overlaps them. This is
reasoning from the image format, not a run.

Outcome
-------

Each case stands as a row of ``signoff/pending`` with its figure and cause. ``make throughput`` fails
when a case misses without a row, or when a row names a case that meets or does not exist, and ``make
throughput-selftest`` feeds the check seven bad inputs, each rejected. Both are CI steps. The RTL was
not changed, and the gaps remain open: closing the restore-behind-restore gap needs the table of the
next image taken at up to one beat a cycle and held until the descriptor bank can take it, and the
image format bounds what any change can reach.

Two broken copies of the RTL, kept outside the repository, were run through the bench while it was
written (one bit of ``wb_data`` inverted, one bit of the incoming register data inverted), and each
failed its data checks. The bench does not cover GRANULE 64, stalls by any peer, or commands of other
counts than 256 and 16.
