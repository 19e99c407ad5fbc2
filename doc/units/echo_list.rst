3.6 Echo list
-------------

The echo list keeps the strongest echoes of the channel found in one tap
tracker pass, for the host to read over SPI. An echo is a local maximum of
the long-term filtered power G over the 2,048 circular delays, admitted as
an echo by the tap tracker (3.5.6). The list holds up to ``ECHO_ENTRIES`` entries,
each with its delay, its power and a beyond-guard flag, sorted from the
strongest. The parameter accepts 16 to 32. The chip is built with 16, which
brings the placed design nearest its planned size (32,560 placed cells
against about 32,000, where 24 entries gave 34,398).

The list keeps the power of an entry to its eight leading bits. The kept
power P is G with every bit below the eight most significant bits, counted
from the leading one, cleared (G itself when G < 256). P is what is ranked
and what is read. Eight bits tell apart powers that differ by 0.8% or
more, which is ample for ranking echoes, and they make each entry 13 bits
of power instead of 32.

3.6.1 Ports
~~~~~~~~~~~

The ports are listed in the table below. All are in the core clock domain.

===================  =====  ====  ==============================================
Port                 Dir    Bits  Function
===================  =====  ====  ==============================================
pass_start           in     1     pulse, a tap tracker pass begins
pass_done            in     1     pulse, the pass has streamed its last bin
bin_valid            in     1     one delay bin from the tap tracker
bin_signal           in     1     the bin is admitted as an echo
bin_delay            in     11    delay of the bin
bin_power            in     32    long-term filtered power G of the bin
read_index           in     5     register ECHO_SELECT, 0 is the strongest
read_valid           out    1     the selected entry exists
read_beyond_guard    out    1     the selected entry lies beyond the guard
read_delay           out    11    delay of the selected entry
read_power           out    32    power of the selected entry
count                out    6     number of entries
changing             out    1     a pass is updating the list
===================  =====  ====  ==============================================

The bins of a pass must arrive in delay order 0 to 2,047, at most one a
cycle, and ``pass_done`` must come at least one cycle after bin 2,047. The
tap tracker meets this with a gap-free stream and ``done`` in the cycle
after the last bin.

3.6.2 Candidates
~~~~~~~~~~~~~~~~

With G(d) the power of bin d and indices taken modulo 2,048, bin d is a
candidate if ``bin_signal`` admits it and

* G(d) > G(d - 1), and
* G(d) >= G(d + 1).

These comparisons use the full 32-bit G. The neighbours count whether
admitted or not. A plateau of equal powers therefore gives one candidate, at its first
bin, and two candidates are never adjacent. Bin 0 needs G(2,047), so
candidates are presented to the list in the order d = 1, 2, ..., 2,047 and
then d = 0.

3.6.3 Ranking and sidelobe suppression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry ranks above another if its kept power P is greater, or if the kept
powers are equal and its delay is lower. The distance between delays x and e
is the circular distance min((x - e) mod 2,048, (e - x) mod 2,048). An entry
is near a candidate if the distance is 8 or less.

Each candidate X, in the order of 3.6.2, is processed against the list as
it stands when X is presented:

* if an entry near X ranks above X, X is discarded and the list is
  unchanged;
* otherwise every entry near X is removed, X is inserted at its rank, and
  if the list then holds more than ``ECHO_ENTRIES`` entries the lowest
  entry is dropped.

A stronger candidate that arrives later in the stream therefore removes the
weaker entries near it, while a weaker one that arrives later is
discarded. No two entries of the list are ever near each other. An entry
dropped at the bottom of a full list, or removed by a stronger neighbour,
is gone for the rest of the pass and suppresses nothing afterwards.

3.6.4 Beyond-guard flag
~~~~~~~~~~~~~~~~~~~~~~~

The guard interval of transmission mode I is 504 samples. A margin of 2 bins
keeps a path just inside the guard, whose power spreads over the
neighbouring bins, from being flagged. The signed delay of entry d is d for
d < 1,024 and d - 2,048 otherwise. The entry is beyond the guard when the
signed delay is greater than 506 or less than -506, that is for 507 <= d <=
1,541. The flag is formed from the delay when the entry is read.

3.6.5 Reading and timing
~~~~~~~~~~~~~~~~~~~~~~~~

``read_index`` selects an entry in the same cycle, 0 being the strongest,
and ``read_power`` is its kept power P. For an index at or above ``count``,
including any index at or above ``ECHO_ENTRIES``, ``read_valid`` is 0 and
the delay, power and flag read as 0. ``count`` is the number of entries,
from 0 to ``ECHO_ENTRIES``.

``pass_start`` empties the list, and ``count`` is 0 from the next cycle.
``changing`` is high from the cycle after ``pass_start`` to the cycle in
which the last candidate is placed, and is low from the fourth cycle after
``pass_done``. A candidate is placed three cycles after the bin that
decides it, so the list seen while ``changing`` is high is the partial list
of the bins so far. A read then returns the entry as it stands. Between
passes the list is stable.

``rst_n`` and the core flush empty the list and clear ``changing``. A pass
cut short by a flush leaves an empty list.
