======================
M1: mutants at the top
======================

``signoff run signoff/rnc.toml --only mutants`` drew 30 mutants over all
modules and 20 more in control logic, with the nine testbench runs of that
time, and passed both bars in 545 s::

  PASS  mutants      2 of 2 items passed, 545 s

Eight mutants survived, among them::

  survivor 94 (control): rtl/rnc_bank_plru.sv:64: 'late_set_q == SET_W'(set)' stuck at 0
  survivor 99 (control): rtl/rnc_bank_miss_table.sv:226: '(state_q[entry] == WAITING) | (state_q[entry] == FILLING)' stuck at 1
  survivor 107 (control): rtl/rnc_bank_miss_table.sv:112: u_bank3.u_miss_table.written_here[15] stuck at 0
  survivor 108 (control): rtl/rnc_bank_miss_table.sv:112: u_bank0.u_miss_table.fill_written stuck at 0

Each survivor is answered with a better test, never with a design change:
the cases added after this run exercise every bank, requests racing each
entry's fill write, exact pseudo-LRU victims and full pools (Klangor-RNC top-level
testbench, its case list).
