================
Klangor-RNC runs
================

1. Run table
============

Every run that decided something is listed below, failed ones too, with a
record of its own where the last column names one. Slack is the worst setup
slack at the slow corner with OCV and uncertainty, from the flow's own
report at the stage reached; hold is the worst hold slack at the fast
corner. Overflow is that of the global route at the stage reached (a trial
global route for placed runs). Area is the core area.

====  ===========  ===================  ========  ==========  ==========  =============  =======  ===========  ==========================
Run   Level        Stage reached        WNS (ps)  TNS (ns)    Hold (ps)   Overflow       DRC      Area (um2)   Record
====  ===========  ===================  ========  ==========  ==========  =============  =======  ===========  ==========================
S1    rnc_bank     synthesis            +190      0           n/a         n/a            n/a      n/a          pool size (this table, 2)
P0    rnc_bank     placement (RVT)      +72       0           n/a         n/a            n/a      10,371       P0_bank_rvt.rst
P1    rnc_bank     placement            +168.1    0           -10.2       0 (20.4% use)  n/a      10,371       P1_bank_place.rst
TP    rnc          placement, trials    -898      n/a         n/a         8.6% of die    n/a      n/a          TP_top_trials.rst
T0    rnc          placement            -1,205.5  -2,345.9    n/a         11.2% of die   n/a      153,811      T0_top_place.rst
T1    rnc          placement            -86.0     -19.4       n/a         18.0% of die   n/a      153,811      T_top_closure.rst
T2    rnc          placement            -742.7    -1,167.5    n/a         32.4% of die   n/a      153,811      T_top_closure.rst
T3    rnc          placement            -1,032.6  -2,226.1    n/a         21.4% of die   n/a      153,811      T_top_closure.rst
T4    rnc          placement            -671.8    -1,395.4    n/a         19.6% of die   n/a      153,811      T_top_closure.rst
T5    rnc          placement            +33.2     0           n/a         13.6% of die   n/a      153,811      T_top_closure.rst
T6    rnc          placement            +65.3     0           n/a         10.5% of die   n/a      165,436      T_top_closure.rst
T7    rnc          placement            -61.9     -0.08       n/a         10.6% of die   n/a      165,436      T_top_closure.rst
T8    rnc          placement            +65.3     0           -4.8        10.5% of die   n/a      165,436      T_top_closure.rst
R1    rnc_bank     routed               +121.4    0           +7.4        0              0        10,371       R_bank_route.rst
R2    rnc_bank     whole sign-off       +118.8    0           +9.1        0              0        10,371       R_bank_route.rst
R3    rnc_bank     routed               +122.4    0           +8.6        0              0        10,371       R_bank_route.rst
R4    rnc_bank     routed, trial        n/a       n/a         n/a         1              n/a      10,371       R_bank_route.rst
R5    rnc_bank     routed, trial        n/a       n/a         n/a         1              n/a      10,371       R_bank_route.rst
R6    rnc_bank     whole sign-off       +106.3    0           +9.0        0              0        10,371       R_bank_route.rst
R7    rnc_bank     routed, trial        +112.0    0           +9.5        n/a            n/a      10,371       R_bank_route.rst
R8    rnc_bank     whole sign-off       +118.0    0           +8.7        0              0        10,371       R_bank_route.rst
T9    rnc          placement            +62.4     0           n/a         9.8% of die    n/a      165,436      T_top_route.rst
T10   rnc          placement            +56.8     0           n/a         10.3% of die   n/a      165,436      T_top_route.rst
T11   rnc          placement            +51.4     0           n/a         11.8% of die   n/a      165,436      T_top_route.rst
T13   rnc          placement            +62.8     0           n/a         9.9% of die    n/a      165,436      T_top_route.rst
T14   rnc          placement            +10.6     0           n/a         9.9% of die    n/a      165,436      T_top_route.rst
T15   rnc          placement            +48.3     0           n/a         14.7% of die   n/a      165,436      T_top_route.rst
T16   rnc          legalization failed  n/a       n/a         n/a         n/a            n/a      165,436      T_top_route.rst
T17   rnc          placement            +51.4     0           n/a         9.6% of die    n/a      165,436      T_top_route.rst
T18   rnc          placement            +54.3     0           n/a         9.9% of die    n/a      165,436      T_top_route.rst
T20   rnc          placement            +55.7     0           n/a         9.4% of die    n/a      165,436      T_top_route.rst
S2    rnc_bank     whole sign-off       +118.0    0           +8.7        0              0        10,371       S2_bank_signoff.rst
F1    both         flat timing, placed  -8.7      n/a         -32.5       n/a            n/a      n/a          F1_flat_timing.rst
M1    rnc          mutants              n/a       n/a         n/a         n/a            n/a      n/a          M1_mutants.rst
M2    both         mutants              n/a       n/a         n/a         n/a            n/a      n/a          M2_mutants.rst
S3    rnc_bank     whole sign-off       +118.0    0           +8.7        0              0        10,371       S3_bank_signoff.rst
M3    both         mutants              n/a       n/a         n/a         n/a            n/a      n/a          M3_mutants.rst
U1    rnc          detailed route       n/a       n/a         n/a         13.3% of die   n/a      220,401      U_top_first_pass.rst
U2    rnc          detailed route       n/a       n/a         n/a         12.5% of die   420,355  220,401      U_top_first_pass.rst
U3    rnc          GDS, not routed      n/a       n/a         n/a         12.5% of die   420,355  220,401      U_top_first_pass.rst
S4    rnc          whole sign-off       n/a       n/a         n/a         12.5% of die   FAIL     220,401      U_top_first_pass.rst
U4    rnc          global route         n/a       n/a         n/a         13.6% of die   n/a      220,401      U_top_first_pass.rst
U5    rnc          GDS, not routed      n/a       n/a         n/a         13.6% of die   288,583  220,401      U_top_first_pass.rst
S5    rnc          whole sign-off       n/a       n/a         n/a         13.6% of die   FAIL     220,401      U_top_first_pass.rst
V5    rnc          placement, trial     -153.5    -27.1       n/a         14 edges       n/a      165,436      W_top_second_floorplan.rst
V6    rnc          GDS, not routed      -597.8    n/a         -102.4      5 edges        19,393   165,436      W_top_second_floorplan.rst
W2    rnc          GDS, not routed      -258.9    -124.5      +7.5        20 edges       325      165,436      W_top_second_floorplan.rst
W3    rnc          GDS, routed          -387.5    -231.1      +9.7        19 edges       268      165,436      W_top_second_floorplan.rst
M4    both         mutants              n/a       n/a         n/a         n/a            n/a      n/a          M4_mutants.rst
B6    rnc_bank     whole sign-off       +119.9    0           +7.9        0              0        10,524       X_top_signoff_runs.rst
W6    rnc          whole sign-off       +32.2     0           +5.7        16 edges       0        220,581      X_top_signoff_runs.rst
B7    rnc_bank     whole sign-off       +119.9    0           +7.9        0              0        10,524       X_top_signoff_runs.rst
W8    rnc          GDS, routed ECO      -205.0    -31.3       +5.3        8 edges        0        220,581      X_top_signoff_runs.rst
W9    rnc          whole sign-off       +23.1     0           n/a         18 edges       0        220,581      X_top_signoff_runs.rst
B8    rnc_bank     whole sign-off       n/a       n/a         n/a         0              0        10,524       X_top_signoff_runs.rst
W12   rnc          whole sign-off       +3.0      0           +9.1        2 edges        0        220,581      X_top_signoff_runs.rst
H     rnc          hold buffers, W6     n/a       n/a         n/a         n/a            n/a      n/a          H_top_hold_buffers.rst
B9    rnc_bank     whole sign-off       +100.0    0           +9.3        0              0        10,524       Y_slew_and_partition_drop.rst
B10   rnc_bank     whole sign-off       +84.8     0           +4.7        0              0        10,524       Y_slew_and_partition_drop.rst
B11   rnc_bank     whole sign-off       +44.7     0           +5.0        0              0        10,524       Y_slew_and_partition_drop.rst
W13   rnc          GDS, routed ECO      +10.8     0           +8.2        13 edges       0        220,581      Y_slew_and_partition_drop.rst
W14   rnc          whole sign-off       +22.5     0           +8.8        23 edges       0        220,581      Y_slew_and_partition_drop.rst
W15   rnc          GDS, routed ECO      +11.9     0           +8.8        14 edges       0        220,581      Y_slew_and_partition_drop.rst
B12   rnc_bank     GDS, routed          +44.7     0           +5.0        0              0        10,524       Y_slew_and_partition_drop.rst
C1    rnc_bank     make signoff         +44.7     0           +5.0        0              0        10,524       C1_clean_checkout.rst
C1    rnc          make signoff         +11.9     0           +8.8        14 edges       0        220,581      C1_clean_checkout.rst
W16   rnc          global route         n/a       n/a         n/a         2,645 edges    n/a      220,581      C1_clean_checkout.rst
M5    both         mutants              n/a       n/a         n/a         n/a            n/a      n/a          M5_mutants.rst
W17   rnc          GDS, routed ECO      +19.7     0           +8.6        15 edges       0        220,581      Z_landing_buffers.rst
W18   rnc          GDS, routed ECO      +52.7     0           +8.6        15 edges       0        220,581      Z_landing_buffers.rst
C2    rnc_bank     make signoff         +44.7     0           +5.0        0              0        10,524       C2_clean_checkout.rst
C2    rnc          make signoff         +52.7     0           +8.6        15 edges       0        220,581      C2_clean_checkout.rst
W19   rnc          GDS, routed ECO      +52.7     0           +8.6        15 edges       0        220,581      C2_clean_checkout.rst
C3    rnc_bank     make signoff         +44.7     0           +5.0        0              0        10,524       C2_clean_checkout.rst
C3    rnc          make signoff         +52.7     0           +8.6        15 edges       0        220,581      C2_clean_checkout.rst
Q1    rnc          correlation, C3      n/a       n/a         n/a         n/a            n/a      n/a          Q_correlation.rst
E1    rnc_bank     slack, shift enable  +2112.8   0           +29.3       n/a            n/a      10,524       E_scan_enable.rst
E2    rnc          slack, shift enable  +2255.1   0           +29.4       n/a            n/a      220,581      E_scan_enable.rst
E3    both         flat, shift enable   +2078.5   0           +8.5        n/a            n/a      n/a          E_scan_enable.rst
K1    rnc          GDS, routed ECO      +56.6     0           +8.7        15 edges       0        220,581      K_hold_recovery.rst
K2    rnc          GDS, routed ECO      -108.5    -15.8       +5.0        10 edges       0        220,581      L_walker_corner_and_notch.rst
K3    rnc          GDS, routed ECO      +36.3     0           +9.6        10 edges       0        220,581      L_walker_corner_and_notch.rst
B13   rnc_bank     global route         +30.3     0           n/a         2 edges        n/a      10,524       B_port_budgets.rst
B14   rnc_bank     whole sign-off       +27.3     0           +7.6        0              0        10,524       B_port_budgets.rst
B15   rnc_bank     GDS                  -33.0     -0.11       +7.5        0              0        10,524       B_port_budgets.rst
B16   rnc_bank     whole sign-off       +17.2     0           +8.2        0              0        10,524       B_port_budgets.rst
C4    rnc_bank     make signoff         +17.2     0           +8.2        0              0        10,524       C4_clean_checkout.rst
C4    rnc          make signoff         +36.7     0           +7.9        16 edges       0        220,581      C4_clean_checkout.rst
K4    rnc          routed ECO           +51.7     0           +7.9        16 edges       n/a      220,581      C4_clean_checkout.rst
C5    rnc          make signoff         +51.7     0           +7.9        16 edges       1        220,581      C4_clean_checkout.rst
K5    rnc          routed ECO           +51.7     0           +7.9        16 edges       0        220,581      C4_clean_checkout.rst
C6    rnc_bank     make signoff         +17.2     0           +8.2        0              0        10,524       C4_clean_checkout.rst
C6    rnc          make signoff         +51.7     0           +7.9        16 edges       0        220,581      C4_clean_checkout.rst
M6    rnc          mutants, proofs      n/a       n/a         n/a         n/a            n/a      n/a          M6_mutants.rst
P1    both         power by class, C6   n/a       n/a         n/a         n/a            n/a      n/a          P_power_by_class.rst
G1    rnc_bank     whole sign-off       +8.8      0           +6.3        0              0        10,524       G_sram_clock_gates.rst
G2    rnc_bank     whole sign-off       +10.3     0           +7.0        0              0        10,524       G_sram_clock_gates.rst
G3    rnc_bank     whole sign-off       +13.0     0           +9.1        0              0        10,524       G_sram_clock_gates.rst
G4    rnc_bank     whole sign-off       +13.0     0           +8.8        0              0        10,524       G_sram_clock_gates.rst
J0    rnc          global route, C6     -37.6     -131.5      +10.0       16 edges       n/a      220,581      J_hold_estimate.rst
J1    rnc          global route, C6     -14.9     -27.1       +10.0       n/a            n/a      220,581      J_hold_estimate.rst
J2    rnc          global route, C6     -19.6     -56.2       +10.0       n/a            n/a      220,581      J_hold_estimate.rst
C7    rnc_bank     make signoff         +8.8      0           +6.3        0              0        10,524       C7_clean_checkout.rst
C7    rnc          top sign-off         +37.3     0           +8.2        9 edges        0        220,581      C7_clean_checkout.rst
C8    rnc_bank     make signoff         +13.0     0           +8.8        0              0        10,524       C7_clean_checkout.rst
C8    rnc          top sign-off, fail   +48.9     0           +9.0        36 edges       0        220,581      C7_clean_checkout.rst
G5    rnc_bank     whole sign-off       +13.1     0           +8.6        0              0        10,524       G_sram_clock_gates.rst
G6    rnc_bank     whole sign-off       +11.5     0           +3.4        0              0        10,524       G_sram_clock_gates.rst
T21   rnc          GDS, flat timing     +42.5     0           +8.2        27 edges       0        220,581      C7_clean_checkout.rst
B17   rnc_bank     budgets, C7's top    n/a       n/a         n/a         n/a            n/a      n/a          B_port_budgets.rst
M7    rnc          proof, mutant 14     n/a       n/a         n/a         n/a            n/a      n/a          M7_mutants.rst
C9    rnc          clock step, fail     n/a       n/a         n/a         n/a            n/a      220,581      C7_clean_checkout.rst
C10   rnc          final stage, fail    +39.9     0           +8.8        0              0        220,581      C7_clean_checkout.rst
C11   rnc_bank     make signoff         +11.5     0           +3.4        0              0        10,524       C7_clean_checkout.rst
C11   rnc          make signoff         +39.9     0           +8.8        0              0        220,581      C7_clean_checkout.rst
P2    both         power by class, C11  n/a       n/a         n/a         n/a            n/a      n/a          P_power_by_class.rst
F6    rnc          synthesis, RTL runs  -160.2    -69.8       n/a         n/a            n/a      n/a          F6_response_select.rst
K6    rnc_bank     whole sign-off       +11.5     0           +3.4        0              0        10,524       K2_partition_hold_recovery.rst
N1    rnc          global route, C11    -45.2     -0.05       +10.0       0              n/a      220,581      S_walker_south_end.rst
N2    rnc          global route         -66.0     -0.40       +9.5        11 edges       n/a      220,581      S_walker_south_end.rst
N3    rnc          global route         -23.6     -0.05       +10.0       46 edges       n/a      220,581      S_walker_south_end.rst
N4    rnc          global route         -16.7     -0.02       +10.0       13 edges       n/a      220,581      S_walker_south_end.rst
N5    rnc          global route         -136.7    -59.9       +9.8        15 edges       n/a      220,581      S_walker_south_end.rst
N6    rnc          global route         -8.2      -0.03       +10.0       249 edges      n/a      220,581      S_walker_south_end.rst
N7    rnc          global route         -44.8     -0.24       +10.0       12 edges       n/a      220,581      S_walker_south_end.rst
N8    rnc          global route         +37.1     0           +10.0       10 edges       n/a      220,581      S_walker_south_end.rst
N9    rnc          global route         +8.3      0           +10.0       8 edges        n/a      220,581      S_walker_south_end.rst
N10   rnc          detailed route       n/a       n/a         n/a         15 edges       268      220,581      S_walker_south_end.rst
D1    rnc          clock tree           n/a       n/a         n/a         n/a            n/a      220,581      D_clock_trunk.rst
D2    rnc          clock tree           n/a       n/a         n/a         n/a            n/a      220,581      D_clock_trunk.rst
D3    rnc          final stage, failed  +51.6     0           +1.0        7 edges        n/a      220,581      D_clock_trunk.rst
D4    rnc          final stage, failed  +12.1     0           -14.3       1 edge         n/a      220,581      D_clock_trunk.rst
D5    rnc          routed ECO           +36.4     0           +5.2        10 edges       268      220,581      D_clock_trunk.rst
D6    rnc          final stage, failed  +37.4     0           -2.2        94 edges       n/a      220,581      D_clock_trunk.rst
D7    rnc          final stage, failed  +60.2     0           -0.0        247 edges      n/a      220,581      D_clock_trunk.rst
D8    rnc          routed ECO           +41.0     0           +8.5        24 edges       268      220,581      D_clock_trunk.rst
D9    rnc          global route         -35.9     -0.13       +10.0       26 edges       n/a      220,581      D_clock_trunk.rst
G7a   rnc_bank     whole sign-off       -24.4     -0.11       +7.6        0              0        10,524       G7_register_gates.rst
G7b   rnc_bank     global route         -3.3      n/a         n/a         1              n/a      10,524       G7_register_gates.rst
G7c   rnc_bank     final stage          -13.8     -0.01       +3.1        0              n/a      10,524       G7_register_gates.rst
G7    rnc_bank     whole sign-off       +6.9      0           +8.2        0              0        10,524       G7_register_gates.rst
C12   rnc_bank     make signoff         +16.1     0           +8.5        0              0        10,524       C12_clean_checkout.rst
C12   rnc          sign-off, stopped    +40.5     0           +5.0        29 edges       270      220,581      C12_clean_checkout.rst
C13   rnc_bank     make signoff         +11.5     0           +3.4        0              0        10,524       C12_clean_checkout.rst
C13   rnc          routed ECO, stopped  n/a       n/a         n/a         n/a            n/a      220,581      C12_clean_checkout.rst
C14   rnc_bank     make signoff         +21.0     0           +3.0        1 edge         0        10,524       C12_clean_checkout.rst
C14   rnc          make signoff         +46.1     0           +9.7        10 edges       270      220,581      C12_clean_checkout.rst
C15   rnc_bank     make signoff         +21.0     0           +3.0        1 edge         0        10,524       C12_clean_checkout.rst
C15   rnc          make signoff         +46.1     0           +9.7        10 edges       270      220,581      C12_clean_checkout.rst
V1    rnc_bank     whole sign-off       +21.0     0           +3.0        1 edge         0        10,524       V_reset_sequences.rst
V1    rnc          whole sign-off       +40.2     0           +9.6        7 edges        268      220,581      V_reset_sequences.rst
C16   rnc_bank     make signoff         +21.0     0           +3.0        1 edge         0        10,524       C12_clean_checkout.rst
C16   rnc          make signoff         +40.2     0           +9.6        7 edges        268      220,581      C12_clean_checkout.rst
C17   rnc_bank     make signoff         +7.6      0           +1.5        0              0        10,524       C17_generation_keep.rst
C17   rnc          routed ECO, stopped  +33.7     0           +4.4        10 edges       n/a      220,581      C17_generation_keep.rst
C18   rnc_bank     make signoff         +7.6      0           +1.5        0              0        10,524       C17_generation_keep.rst
C18   rnc          make signoff         +20.2     0           +9.4        10 edges       268      220,581      C17_generation_keep.rst
====  ===========  ===================  ========  ==========  ==========  =============  =======  ===========  ==========================

2. Pool size
============

Run S1 synthesized the partition alone at the slow corner with pools of 32,
64 and 80 entries (9,483, 11,661 and 12,620 cells). Its slack is the
synthesis tool's estimate of the layout at 64 entries. Every size lies far
under the planned 26,000 cells, so the pool is set to 80 entries, the
accepted size nearest the plan, and the specification's planned sizes are
corrected (Klangor-RNC specification, section 5).
