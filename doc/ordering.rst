Ordering state
==============

The ingress classifies every complete PRB against the filling symbol F, and the
order unit puts it where the class says: the filling grid, the staging buffer,
or nowhere (counted). Two grids take turns. At a strobe the filling grid is
closed and handed to the read unit, and the other grid is opened for the new F
with the staged PRBs of that symbol moved into it. This chapter gives the state
behind those rules, the cycle timing that we implemented, and the rules that the
model check made us decide.

Grid states
-----------

Each grid is in one of four states. The order unit keeps them, and the read
unit moves them with ``read_start`` and ``read_done``.

=========  ==========================================  ==============================
state      meaning                                     left by
=========  ==========================================  ==============================
FREE       read and released, or never used            opening at a strobe
FILL       the filling grid, written by direct PRBs    closing at the next strobe
           and by the move
READY      closed, ``grid_ready`` sent, not yet read   ``read_start``
READING    being read                                  ``read_done``
=========  ==========================================  ==============================

At most one grid fills. Grids close in strict turn (0, 1, 0, ..), so the read
unit takes them in closing order and ``read_start`` always names the next grid
in that turn. A grid is written only in FILL, so it is never written while it is
read.

Staging list and move
---------------------

A class 1 PRB (symbol F + 1) is written to ``u_staging`` at address {AxC, PRB}.
A bitmap of 256 flops records which slots are staged. The first staging of a
slot appends the slot to ``u_list`` and sets its bit; a later arrival for the
same slot overwrites the staging word only, so the list holds each slot once and
never more than 256 entries.

Opening a grid clears its valid map and then walks the list. Every staged PRB
since the last strobe has the symbol F_old + 1, so one comparison decides the
whole list:

* the new number is F_old + 1: each entry is read from ``u_list``, its word from
  ``u_staging``, and the word is written to the opened grid with its valid bit
  set. This is one entry per cycle, with four cycles from a list read to the
  grid write;
* any other number: the list is dropped without reading it, and ``LATE`` grows
  by its length.

The list count and the bitmap are cleared at the end of the move. Both memories
run with ``advance`` = 1, and every address, data and enable pin comes straight
from a register.

Strobe marks
------------

A PRB is classified by the ingress two edges after the edge that accepted its
last byte, and it reaches the order unit later still, after any stall. The order
unit sees the strobe register one edge after the strobe's port edge. If the order
unit acted on the strobe at once, PRBs classified before the strobe would be
written after it, and the other way round (see the counterexamples below).

We therefore carry each strobe through the ingress stages as a mark. The order
unit keeps three counters that follow the ingress pipeline on its advance
(``~prb_valid | prb_ready``): marks between the port register and stage 1,
marks between stage 1 and the output register, and marks that have passed the
output register. The numbers wait in a four-entry queue. A mark passes the
output register right behind the last PRB that completed before the strobe's
edge, and the order unit takes the strobe only then. The order unit's state is
thus always the state in force when the PRB in front of it was classified.

Hold and ready
--------------

``ingress_hold`` is raised in the cycle after the strobe register, and stays
high while a mark is in flight, a strobe waits, or a hold-off or move runs.
``prb_ready`` is low while the order unit is busy, but it only falls in a cycle
after one in which ``ingress_hold`` was high. The ingress port register has no
skid behind it: a beat accepted at edge E always moves into stage 1 at E + 1,
because ``s_axis_tready`` was high in the cycle before E, so ``ingress_hold``
was low, and ``prb_ready`` is high in the cycle after. The testbench checks both
halves of this contract on every edge.

Hold-off
--------

If the grid to be opened is READY or READING when the strobe is taken, opening
waits for its ``read_done``, ingress stays held, and ``HOLDOFFS`` counts one.
The grid is opened at the edge that samples ``read_done`` and written from the
cycle after. A ``read_done`` in the same cycle as the strobe counts no hold-off.

Cycle timing
------------

Edges are numbered as in the interface description. Beat accepted at E, strobe
sampled at S, no stall:

=========  ==============================================================
edge       event
=========  ==============================================================
E          beat in the port register
E + 1      beat in stage 1 (section state, first barrel shifter stage);
           its class is formed in the cycle after E + 1 from
           ``filling_symbol``, which then holds the value in force at E
E + 2      PRB in the output register (``prb_valid``)
E + 3      earliest handshake; grid or staging pins loaded
S          strobe sampled by the control unit; ``strobe`` is high in the
           cycle after S and stands for a mark ahead of the port register
S + 1      mark between stage 1 and the output register;
           ``ingress_hold`` high from here
S + 2      mark past the output register; ``prb_ready`` low from here
S + 3      strobe taken: filling grid READY, ``grid_ready`` high in the
           cycle after S + 3, hold-off check of the other grid
S + 4      earliest opening: valid map cleared, move starts
=========  ==============================================================

A PRB complete at S - 1 is in the output register after S + 1 and is taken at
S + 2, before the strobe. One complete at S is taken after the move.
A beat that stalls in stage 1 keeps the class that it got in its first cycle
there. The rule holds exactly: a PRB complete at S - 1 is classified against the
old F, one complete at S against the new F.

Rules we decided
----------------

The interface description leaves these cases open. The models showed that each
choice keeps the checks below.

* A strobe is taken behind the PRBs classified before it (the marks above).
* A strobe during a move or a hold-off waits. Strobes are taken one at a time in
  order, and each closes the grid that the previous one opened, even when that
  grid got no direct PRB. Every strobe after the first thus gives exactly one
  ``grid_ready``.
* A strobe while both grids are busy (one READY or READING, the other just
  closed) gives a hold-off, and a further strobe during that hold-off is taken
  after it, with a hold-off of its own when its grid is still unread.
* The queue of strobe numbers holds four, since the interface allows at most
  four strobes in one stretch of ``s_axis_tready`` low. With more strobes
  waiting the block's behaviour is not specified.
* The read unit's queue of control words holds six. A word waits from its
  close to the start of its read, and its symbol is then either in a READY
  grid, of which there are two, or closed by one of the at most four strobes
  that wait, so six words cover every case that the rules above allow.
* A beat with ``s_axis_tuser`` always starts a new section, even inside one.
* A section cut by reset is lost; after reset beats are dropped until one with
  ``s_axis_tuser``. ``s_axis_tready`` is low while the registered reset is low
  and in the first cycle after it.

Models
------

Both models are in ``formal/`` and run with ``make model`` (rumur). They use 2
PRB slots, symbol numbers modulo 3 (filling, staged and dropped, which is all
that the order unit tells apart; the ahead and late classes are both a counted
drop there), 2 grids and a list of 2. Data is a version bit per PRB, so the
latest arrival can be told from an earlier one. Both check:

* ownership: a grid is written only while it fills and never while it is read;
  a staged slot is never written with a PRB of another symbol before its move;
* data: at each read the valid bits and versions equal what the rules at the
  port give for that symbol, and no PRB of another symbol is in the grid;
* order: grids are read in the order in which the strobes closed them, and
  every closing strobe gives exactly one ``grid_ready``;
* deadlock: after the sources stop, every state reaches rest (a message model
  state with no enabled rule short of rest is a deadlock; the pipeline model
  must reach rest within 24 edges).

The message model (``ordering_messages.m``) has the control unit, the PRB and
mark stream (1 PRB and 1 strobe in flight), the order unit with its hold-off and
move, and the read unit. A message that the receiving state does not expect is
an error: a filling PRB with no filling grid, ``read_start`` for a grid that is
not READY, a ``grid_ready`` with two grids waiting. It is explored in full:
5,095,042 states in 25 s on 2 threads.

The pipeline model (``ordering_pipeline.m``) fires one rule per clock edge with
a free choice of beat, strobe (next, skipped or repeated number) and read unit
action. It has the control registers, the port register, stage 1 with its held
class, the output register and handshake, the mark counters and number queue,
the registered ``ingress_hold`` and ``prb_ready``, the order states, the move
pipeline (list read, staging read, grid write), the grid write register, the
valid maps, ``grid_ready`` and the registered ``read_start`` and ``read_done``.
It also checks that the class equals the rule at the port and that no beat is
lost in the port register.

The full pipeline model did not finish in five minutes (over 10 million states
with the queue still growing), so we cut it down:

* PRBs: slot 0 filling in two versions, slot 0 staged, slot 0 dropped and slot 1
  staged; slot 1 is never written directly;
* at most 2 strobes wait and at most 2 closed symbols are unread;
* the search stops at 17 edges after reset (``--bound``), which covers a
  strobe, a move of two entries, a second strobe and a hold-off, but not three
  strobes with a full move between each.

Cut down this way it passes: 5,191,969 states in 190 s on 2 threads. The
section parse, the barrel shifter, tkeep and the counters are not in the
models; the unit testbench covers them.

Counterexamples
---------------

Each counterexample is a case of the unit testbench (``tests/unit/order``),
which checks every grid read against the rules at the port.

1. Message model with the strobe beside the PRB stream. After the first strobe
   (number 0) the second strobe (number 1) is sampled, a PRB of symbol 1
   completes after it (class 0), and the order unit takes the PRB before the
   strobe: the PRB is written into the grid of symbol 0. This made us carry the
   strobe as a mark in the stream.

   Stimulus: a one-PRB section of symbol 28 (AxC 0, first PRB 5) whose last
   beat is accepted at the edge that samples a strobe with number 28, F being
   27, and a strobe 29 later. Expected: the PRB is in the grid of symbol 28,
   and ``LATE`` does not change.

2. Message model with a grid reopened at once. Three strobes (0, 1, 2) and no
   read: the third reopens grid 0 while it waits to be read, and the read unit
   finds it filling. This is the hold-off.

   Stimulus: read time 400 cycles; sections for symbols 34 and 35, strobe 35,
   a 3-PRB section of symbol 35, strobe 36, a 2-PRB section of symbol 36, three
   idle cycles, strobe 37, a 1-PRB section of symbol 37. Expected:
   ``HOLDOFFS`` grows, ``s_axis_tready`` is low until each ``read_done``, no
   grid is written while it is read, and each read grid holds exactly the PRBs
   of its symbol.

3. Pipeline model with the order unit acting on the strobe register at once.
   The first strobe (number 0) is sampled at the edge that accepts the last beat
   of a slot 0 PRB of symbol 0, so the PRB is class 0 for symbol 0. The order
   unit opens grid 0 and starts the move, the PRB waits in the output register,
   the second strobe (number 1) is sampled three edges later and closes grid 0
   before the PRB is taken, and the PRB goes into the grid of symbol 1. The read
   finds a valid bit where none should be.

   Stimulus: F = 49, a one-PRB section of symbol 50 whose last beat is accepted
   at the edge that samples strobe 50, then strobe 51 sampled three edges
   later. Expected: the PRB is in the grid of symbol 50 and the grid of symbol
   51 is empty.

The classification edge itself is a further case: a one-PRB section of symbol
25 completing at S - 1 of strobe 26 is written to the grid of symbol 25, and a
section of symbol 26 completing at S of strobe 27 is counted in ``LATE``.

We also ran the pipeline model with ``prb_ready`` allowed to fall while
``ingress_hold`` was low. It gave no counterexample within its bound, because
the hold is raised at every strobe before the order unit gets busy. We keep the
rule all the same, since the port register relies on it.
