Long workload at other seeds
============================

The long sustained workload (``make workload-long``: 10,402 symbols at
30 M events/s per lane, lane clocks at +300 and -300 ppm, lanes 8 words
apart, a decoder stall in every epoch) passes at its own seed, 102947, on
the RTL and on the final netlist. The same run at seeds 1 to 12 fails at
four of them. ``make workload-seeds`` repeats the sweep on the RTL, three
seeds at a time on two threads each (about six minutes)::

      seed  result mismatches   overflow  discarded  lane 0 peak
         1  PASS            0    0/0/0/0          0           15
         5  FAIL          408    1/0/0/0       7550           15
         7  FAIL          499    1/0/0/0       9084           15
        10  FAIL         1961    1/0/0/0      35626           15
        12  FAIL          711    1/0/0/0      12607           15

Seeds 2, 3, 4, 6, 8, 9 and 11 pass like seed 1. At each failing seed lane
0 overflows once. The lane is then discarded until the next marker, as the
interface specification requires, and the LLR words of that stretch differ
from the model, which assumes no overflow. The sweep ran at commit 8d16f1f
from a scratch clone, and the two-seed table of ``make workload-seeds``
(seeds 1 and 5) was then run with the target before its commit.

Cause
-----

Lane 0 leads. The bench sends a word with time stamp t at the lane's start
offset plus t time units, and the offsets are 0, 89, 178 and 267 ns, so
lane 3 trails lane 0 by 267 ns, eight words at the mean spacing of 33.3 ns.
Lane 0 must hold every word that lane 3 has not yet matched in time.

The traffic alone fits in 16 words. An occupancy model of the case files,
with an ideal time-ordered merge (no crossing latency, no rate limit, the
merge rule of the reference model), gives lane 0 a peak of 14 or 15 words
at every seed from 1 to 12, failing or not. The model and the trace probe
below ran from a scratch copy and are not kept in the repository.

The design adds three to five words to that:

* Crossing latency. A lane's new word reaches the merge four core edges
  after its write (three synchronizer stages and the head register), and a
  hold ended by the merge window takes about eight. In a trace of seed 12
  over the 275 cycles before the overflow, the merge issued nothing in 42
  cycles while lane 0 held words. Each hold waited for lane 3, which the
  merge saw as empty with an older newest time stamp. In 32 of those cycles
  lane 3's next word was already written and still in its synchronizer, in
  8 lane 3 had a real gap, and in 2 its word was buffered but not yet in a
  head register. At 87% load the merge has 12.7% of its cycles to spare, so
  a backlog built in these holds drains slowly.
* The full flag. The lane side counts its words against the read pointer
  after one core register and two lane-clock flops, 40 to 55 ns late. At
  the four overflows the buffer held 13 to 15 words while the lane side
  counted 16.

With the crossing latency and one event per cycle added to the model, the
peak is 16 or 17 words at every seed. Passing seeds also reached a count of
16 on the lane side, so they passed for want of a word on that edge, with
no margin.

What was not changed
--------------------

The specification fixes the buffer at 16 words, the merge at one event per
core cycle, and the pointers as Gray codes through synchronizers. Changes
that would shorten the latency (two synchronizer stages, a shorter window
path, a second head refill per cycle) or deepen the buffer are changes to
the architecture, which need a design review and a new closure of the
layout. None was made. The plan's estimate (Sizes and margins: about 10 words,
plus the two head entries) counts the mean offset and the crossing latency
but not the bursts of the traffic, whose own peak is 14 to 15 words.

The workload check passes its line "lane 0 buffer never held 16 words" at
the failing seeds too, since the overflow is decided by the lane side's
count, which the check reads separately (full-flag count peak 16). The
overflow, mismatch and discard lines fail there.

Not run: seeds beyond 12, the netlist at other seeds, and other lane phases
(the bench's lane clock phases do not depend on the workload seed).
