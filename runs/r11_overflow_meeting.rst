..
   -----------------------------------------------------------------------------
   r11_overflow_meeting.rst  Overflow and underflow of the overflow run's last case
   -----------------------------------------------------------------------------

==========================================================
r11 Overflow and underflow of the overflow run's last case
==========================================================

1 Cause
=======

The overflow run's last case wants a pair of channel 4 due with the gearbox
short in the cycle after an overflow (run record r09). Its timing rests on
exact cycles of the traffic before it. An overflow alone and an overflow met
by an underflow give the same outputs, STATUS and RESTARTS, so a change to
that traffic could part the two events and the run would still pass. The
testbench may not reach inside the design, since the sign-off runs it on
netlists too.

2 Change
========

The testbench marks the case with ``meet_case``, and ``+meet_shift=N`` moves
its switch to beats in threes by N cycles. A wrapper,
tb/dsync_overflow_meet_tb.sv, runs the overflow run in the four-state
simulator and records the first cycle of the overflow and of the underflow of
channel 4 inside the channel while the case runs. It stops with ``$error``
and a bench failure unless the underflow falls exactly one cycle after the
overflow. ``make overflow-meet`` runs it, and its twin
``make overflow-meet-fail`` runs it with ``+meet_shift=1`` and must fail. Both
are among the own checks of ``make signoff``.

3 Runs
======

Each command was run once on RTL, with the results below. The last two rows
are the testbench alone in the simulator of the sign-off's bench check, built
by hand and run with ``+test=overflow``.

==================================  ====================================  ======
Command                             Result                                Verdict
==================================  ====================================  ======
``make overflow-meet``              overflow at cycle 37,136, underflow   pass
                                    at 37,137, STATUS 0x401
``make overflow-meet-fail``         no overflow, underflow at 37,102,     fails,
                                    STATUS 0x402, the wrapper's           as it
                                    ``$error``                            should
Testbench alone, overflow run       STATUS 0x401, BENCH PASS              pass
Same, ``+meet_shift=1``             STATUS 0x402, BENCH PASS              pass
==================================  ====================================  ======

The last row shows the gap that the wrapper closes. Moved by one cycle, the
case ends in an underflow alone, which the testbench's check of one flag
accepts. The whole bench, coverage, mutants and the netlist runs were not run
on this change.

Later, the recorded whole sign-off of layout L40 (run record r12) and the
release run of release 1.1 (run record r13) ran the whole bench, coverage,
mutants and the netlist runs with this change, and ``make overflow-meet``
and its twin among the own checks: the check passed and the twin failed in
both runs (their logs keep the verdicts, not the cycles of the two events).
