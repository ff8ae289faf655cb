===================================
S2: whole sign-off of the partition
===================================

``signoff run signoff/rnc_bank.toml --record`` on the layout of run R8, with
``test_mode`` listed as an unread input and the partition's mutant score
listed as open. It wrote runs/signoff.csv.

::

  PASS  slack        36 of 36 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 173 s
  PASS  gatesim      18 of 18 items passed, 265 s
  PASS  drc          3 of 3 items passed, 275 s
  OPEN  mutants      1 of 2 items passed, 346 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed, 358 s
  SIGNOFF OPEN rnc_bank (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check but ``mutants`` passed. The control-logic bar passed (14 of 20
or better); the bar over all modules did not. The survivors lie in the
pseudo-LRU update, the sweep start, the miss-table state match, the own-slot
FIFO's push choice, the idle status and the lowest-bit finder, for example::

  4,all,survived,,"rtl/rnc_bank_plru.sv:64: u_plru.late_root_q stuck at 1 ..."
  8,all,survived,,"rtl/rnc_bank_sweep.sv:36: 'invalidate & ~sweeping_q' stuck at 0 ..."
  21,all,survived,,"rtl/rnc_bank_miss_table.sv:226: 'state_q[entry] == WAITING' stuck at 0 ..."

They are answered with better tests; the partition is not signed off until
its mutant score passes.
