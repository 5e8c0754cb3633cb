Lane-buffer margin
==================

The long sustained workload (``make workload-long``: 10,402 symbols at 30 M
events/s per lane, lane clocks at +300 and -300 ppm, lanes 8 words apart)
passed at its own seed, but the seed sweep of release 1.2's RTL (``make
workload-seeds``, seeds 1 to 25, commit b11c39c) failed at 13 seeds. Lane 0
overflowed once or twice at seeds 5, 7, 10, 12, 13, 14, 15, 17, 18, 19, 20,
22 and 25, and seed 13 also issued one late event. The netlist of release
1.2 failed in the same way at seeds 13, 18 and 20. ``lost_marker`` failed at
bench seeds 13 and 16 of 1 to 25 with the same overflow.

Cause
-----

``make lane-occupancy`` replays each seed's case through the reference
model's merge with no latency, no rate limit and no crossing. Lane 0 then
holds at most 15 words at 23 seeds and 16 at seeds 12 and 18, so the traffic
leaves the 16-word buffer no room to spare. On release 1.2's RTL the lane
side's count with the arriving word (the demand peak) was 16 at every
passing seed and 17, a dropped word, at every failing one, while the buffer
itself never held more than 15. The word in between was the lane side's late
view of the read pointer. It learns of a read one core register and two lane
clocks after it (32 to 48 ns), and a merge that drains lane 0 after a hold
pops up to one word per core cycle.

A trace of the merge at seed 5 showed the holds before the overflow: the
merge waited for lane 3, whose next word was still in the pointer
synchronizer or not yet sent, and then for the window to expire. A new word
reached the merge's release four core cycles after it was sampled and the
window eight.

Attempts
--------

Each attempt ran the long workload on the RTL in a scratch clone, at the
seeds in the table (one thread per seed).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Seeds run
     - Result
   * - 1
     - write pointer and drop counter synchronizers cut from three to two
       stages
     - 5, 7, 10, 12
     - overflow at 5 and 10
   * - 2
     - attempt 1, and the window and floor paths two cycles shorter (newest
       word read straight from the synchronized pointer, limit in one
       register)
     - 1, 2, 5, 7, 10, 12 to 25
     - overflow at 13, 22 and 23; late events at 13, 16, 17 and 20
   * - 3
     - attempt 2, and an expired winner waits for an older word that is
       already in another lane's buffer
     - 1 to 6, 10, 12, 13, 16, 17, 20
     - no late event; overflow at 13 (1,685 LLR words differ)
   * - 4
     - attempt 3, and the read pointer sent to the lane side counts a valid
       word in the buffer's head register as read, the register holding it
       until it is popped
     - 1 to 25 (``make workload-seeds``)
     - every seed passes

Attempt 2 showed why the window path had been longer than the data path. A
winner expires when the newest time stamp of any lane is ``WINDOW`` ahead
of it, but an older word of a lagging lane must first be loaded into that
lane's head entries to take part, which can take several cycles when the
one refill per cycle is busy. The four cycles that the longer window path
used to add covered that. Attempt 3 removes the dependence: an expired
winner still waits while another aligned lane has a buffered word that it
does not beat, so the window covers only the words still in a
synchronizer. Seed 13 of release 1.2's RTL also had a late event, so this
fault predates the change.

Attempt 4 makes the buffer's head register a place outside the 16 words.
The word in it is already valid and held, so its place in the array can be
reused, and the lane side sees the read up to one merge decision earlier.
The synchronizer MTBF, the latencies and the reset ordering of the final
design are derived in the plan (Lane crossing, Resets), and the change had
the design review of the requirements (design review rows W1 and D1 to D7).

Result
------

Attempt 4 at seeds 1 to 25 on the RTL of commit 58519d8
(``WORKLOAD_JOBS=3 bash scripts/workload_seeds.sh rtl``, 910 s), with the
ideal merge's peak from ``scripts/lane_occupancy.py`` on the same runs. The
RTL of release 1.3 (commit ca37908, after the timing changes of the merge's
window path and the single-flop outputs) gave the same table in the same
sweep (974 s)::

    seed  ideal  demand  held   seed  ideal  demand  held
       1     15      15    14     14     15      15    14
       2     15      15    13     15     15      15    14
       3     15      15    14     16     15      15    14
       4     15      15    14     17     15      15    14
       5     15      15    13     18     16      15    14
       6     15      15    14     19     15      15    13
       7     15      15    14     20     15      15    14
       8     15      15    14     21     15      15    14
       9     15      15    14     22     15      16    15
      10     15      15    14     23     15      16    14
      11     15      15    13     24     15      15    14
      12     16      15    14     25     15      15    14
      13     15      16    15

"Ideal" is lane 0's peak under the ideal merge, "demand" the lane side's
peak count with the arriving word (17 would be a dropped word) and "held"
the words in the 16-word array. The design adds at most one word to the
traffic's own peak (seeds 13, 22 and 23) and none at the other seeds, and no
seed overflows, discards a word or issues a late event. ``lost_marker``
passes at bench seeds 1 to 25 on both. The release run repeats both sweeps, and the
netlist at the three worst seeds, as own checks of ``make signoff``.

Not run: seeds beyond 25, other lane phases of the long workload (its lane
clock phases do not depend on the workload seed), and attempts 1 to 3 at
every seed.
