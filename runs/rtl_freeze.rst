RTL freeze
==========

The RTL was frozen at commit b27e86c. The last changes before it each came
from a report or a failing run:

- f1c8fd2: the bank returns an update credit from B1. The top's smoke run
  measured peak at 89% with the credit returned after the write (a nine-cycle
  credit loop for eight credits).
- 006f3a7 and the interface: ``ctl_idle`` waits for the spill credits, from
  the message model's counterexample (a partial still on its way to the chain
  stage when the drain looked complete).
- 208c4e4 to 1a264c7: RTL assertions stay off while a reset is unknown, from
  the four-state runs of the bench, which failed in the first two cycles.
- b27e86c: the bank's five assertions are gone, from sign-off's gate-level
  runs of the top, where the bank is simulated as RTL and its pipelined reset
  arrives after random start values.

At the freeze the bench passes all twelve runs, coverage is 99.7% of lines
and 98.7% of branches at the top (100% and 100% at the bank), and the mutant
bars pass at both levels. From the freeze on, CI runs coverage and mutants
with the bench, and an RTL change needs a reason from a report, a review or a
failing test. The two ECOs change the RTL only as patches in ``eco/`` that
make applies to a copy.

Base revision after the freeze
------------------------------

One change was made to the frozen RTL, with the failed allocator ECO on the
routed top as its reason (records "Top ECO: alternating allocator priority"
and "Allocator base revision for the priority ECO"). At commit ``7614db6``
the allocator finds its winners for both lane orders, and a register that
loads 0 in every cycle selects the ascending ones. That revision is the base
from which both levels are built and signed off, and against which both
ECOs are made. It is 80 cells larger than the frozen RTL at synthesis
(52,633 against 52,553), and ``make equiv-alloc-base`` proves its netlist
equal to the RTL of b27e86c once that register is held at its 0. The RTL
of the bank is unchanged since the freeze. The ECOs still change the RTL
only as patches in ``eco/``; ECO 1 now changes the register's input alone.
