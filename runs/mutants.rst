Mutants
=======

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run on each. The figures below come from
``signoff run ... --only mutants`` on commits a9a153f (partition) and
c9d2b67 (top).

========  ==================  ===============  ===========  ======
Level     All modules         Control logic    Bars         Result
========  ==================  ===============  ===========  ======
Partition 29 of 30            18 of 20         26 and 14    Pass
Top       22 of 30            not reached      26 and 14    Fail
========  ==================  ===============  ===========  ======

At the partition, eight survivors were answered with new stimulus in the
collisions, errors and ordering runs: bursts that hold every block lock at
once while HBM returns are held back, illegal reads of 129 and 130 beats
parked behind misses in every miss tag, and hits of one ID passing a held
miss of another. Three survivors remain, and no test against the
specification can catch them:

- ``dcc_first_one.sv`` line 27 (a free lock found one unlock later) and
  ``dcc_hazard.sv`` line 167 (placements started one cycle in four instead of
  three) change only timing. The second lowers the write rate from 325.2 to
  249.0 lines per 1,000 cycles, still above the 240 that the specification
  asks, so the bench sees no fault.
- ``dcc_staging.sv`` line 571 holds the compressor's input valid at 1, which
  changes nothing after reset, since the compressor takes a line only in its
  last chunk cycle and the staging buffer holds valid until then.

At the top the bench catches 22 of 30, below the bar of 26. Its twelve
survivors lie in the partitions' staging, victim, hazard, sweep, compressor,
parser and ring logic, which the top's seven runs exercise less than the
partition's bench. They are listed in ``signoff/pending`` until the top's
bench reaches them.
