# Schedule moves at a crossing reset

A crossing reset that moves the schedule (the first after power-on or after a core reset, one with
an orbit error, one that applies `INPUT_DELAY`) cut the output frame in progress after 3 to 19
symbols and, when it landed at k = 66 to 107 of the new schedule, lost the frame of the first event
after it. At slot 5 the requested core reset of the netlist smoke test showed the same loss.

## Cause and fix

The framer numbered its symbols from its own latch at k = 174, so after a move its strobes agreed
with the new schedule only from its next latch. The output core's feed came back a whole frame of
good strobes after that, 6 core cycles before the next frame start, which the lane side missed.
The lane side also left a frame as soon as the feed fell.

The framer now takes each symbol's number from the event cycle and marks the events that began
before the move as error frames. The output core stops the feed at once and does not count the two
cycles around the move as schedule errors. The lane side completes a frame in progress. The
specification states that a frame of the new schedule starting 140 core cycles (700 line bits) or
more after the crossing reset is always sent. The model and the latency are unchanged.

The frame checker's count of missing frames could be read before it settled, so a run could end
with "event 7: no frame" in its log and still pass. It is now counted before the totals are read.

## Runs

`make sim-moves` (part of `sim-ci`) runs long_random with a crossing reset just before event 1 and
checks both output lines around it with `sim/tb/check_move.py`.

| Run | Move | k of the new schedule | f49534f | 522b6e4 and later |
|---|---|---|---|---|
| move_first_k99 | first BCR, slot 5 | 99 | idles from symbol 19; event 1 has no frame | pass |
| move_first_k63 | first BCR, slot 17 | 63 | idles from symbol 19 | pass |
| move_first_k45 | first BCR, slot 23 | 45 | not run | pass |
| move_orbit_k99 | orbit error, slot 5 | 99 | idles from symbol 8; event 1 has no frame | pass |
| move_orbit_k6 | orbit error, slot 0 | 6 | idles from symbol 15; event 0 has no error frame | pass |
| move_delay_k87 | `INPUT_DELAY` 12 | 87 | idles from symbol 18; event 1 has no frame | pass |
| move_delay_k54 | `INPUT_DELAY` 45 | 54 | idles from symbol 18 | pass |

With the framer's symbol fix but without clearing its event flags at the move, move_orbit_k6 sent
event 0 as a results frame (flags 1, 35 payload bytes not zero). Each run takes 12 to 20 s. The
requested core reset at slot 5 failed on f49534f with event 7 missing and passes since, on the RTL
in `sim-eth` and on the netlist of 5fd0e9a (runs/netlist_smoke).

## Not checked

`INPUT_DELAY` is forced inside the board, not written over Ethernet. Moves by `BCR_OFFSET`, by
`SLOT_OVERRIDE` and around holdover are not run, each move runs at one bit phase, and the 140-cycle
bound is checked only at k = 45 and 6.
