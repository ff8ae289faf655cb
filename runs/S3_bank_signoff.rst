===============================================
S3: whole sign-off of the partition, signed off
===============================================

``signoff run signoff/rnc_bank.toml --record`` on the layout of run R8, the
same layout as run S2, after the bench cases of run M2. The layout was
rebuilt from its committed inputs first and came out with the same timing
as R8 (setup +119.1 ps and hold +8.8 ps in the flow's own report).

::

  PASS  slack        36 of 36 items passed, 78 s
  PASS  clocks       10 of 10 items passed, 326 s
  PASS  bench        12 of 12 items passed, 345 s
  PASS  coverage     3 of 3 items passed, 410 s
  PASS  gatesim      18 of 18 items passed, 421 s
  PASS  drc          3 of 3 items passed, 436 s
  PASS  ir           2 of 2 items passed, 467 s
  PASS  mutants      2 of 2 items passed, 521 s
  SIGNOFF PASS rnc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack 0.118 ns, hold slack 0.0087 ns, power 49.2 mW, 13,168
cells in synthesis, die 10,524 um2. runs/signoff.csv holds the same
figures as after S2, which this run wrote again.

The only change from S2 is the mutant score. Six survivors remain (8, 90,
97, 101, 102 and 104 of the draw); they are read in the record of run M2
and stay listed there until a test catches them. The top's ``levels``
check reads this run.
