Runs
====

One row for each run that decided something, newest last. Setup is the worst setup slack at ss with
its sign, in ns, and the mode in which it lies (the flow's own timing where the run reached no
sign-off); TNS is the total negative setup slack; hold is the worst hold slack over every mode and
corner. Overflow is the global router's count of overflowing gcell edges; DRC is the count of KLayout
markers (router markers in parentheses). Each run's record is the file named in the first column.

================================ ======= ====================== =========== ===== ====== ======== ======== ====================================
record                           commit  stage reached          setup       TNS   hold   overflow DRC      area
================================ ======= ====================== =========== ===== ====== ======== ======== ====================================
01_first_synthesis.rst           6135f92 synthesis              .           .     .      .        .        53,798 cells (36,157 at two engines)
02_trial_placement.rst           e7aa436 detailed placement     +0.628 func 0.000 +0.576 .        .        die 6.55 mm2, start 44.09%
03_first_signoff.rst             e7aa436 whole sign-off         +1.062 func 0.000 +0.074 0        0 (0)    cells 0.598 mm2, 45.9%
04_scan_enable_and_density.rst   1a695f1 whole sign-off, timing +0.877 func 0.000 .      1 at 62% .        placed at 55% density next
05_signoff_pass.rst              cae8aa6 whole sign-off, PASS   +1.198 func 0.000 +0.107 0        0 (0)    cells 0.598 mm2, 61,588 placed
06_release_1_0.rst               1898f81 clean release, PASS    +0.911 func 0.000 +0.066 0        0 (0)    cells 0.598 mm2, 62,076 placed
07_release_1_1.rst               c2eba09 clean release, PASS    +0.935 func 0.000 +0.125 0        0 (0)    cells 0.599 mm2, 62,228 placed
08_release_1_2.rst               358d601 ECO, clean, PASS       +0.935 func 0.000 +0.125 0        0 (0)    cells 0.600 mm2, 62,299 placed
09_release_1_2_1.rst             2229cd8 clean release, PASS    +0.935 func 0.000 +0.125 0        0 (0)    cells 0.600 mm2, 62,299 placed
10_trial_placement_83mhz.rst     9dff098 83 MHz, routed         +0.827 func 0.000 +0.131 4        (0)      start 44.21%, skew 0.515 to 0.256 ns
11_release_1_3.rst               359e914 83 MHz, clean, PASS    +1.088 func 0.000 +0.115 4        0 (0)    cells 0.617 mm2, 63,998 placed
12_power_analysis_1_3.rst        359e914 power breakdown of 1.3 .           .     .      .        .        150.891 mW, cells 59.513 mW
13_trial_placement_low_power.rst 6d519d5 1.4, routed            +0.146 func 0.000 +0.052 4        (0)      114.965 mW, cells 45.069 mW
14_release_1_4.rst               d7076f3 1.4, clean, PASS       +0.521 func 0.000 +0.042 4        0 (0)    cells 0.586 mm2, 60,123 placed
15_timing_correlation.rst        7f7bd6f 1.4, flow vs sign-off  +0.521 func 0.000 +0.042 .        .        9 classes within 0.000 ns
16_trial_placement_compact.rst   5096ac6 2.0, routed            +0.674 func 0.000 +0.093 0        1934 (0) die 5.242 mm2, start 55.16%
17_release_2_0.rst               cd65841 2.0, clean, PASS       +0.674 func 0.000 +0.093 0        0 (0)    cells 0.607 mm2, 61,123 placed
18_release_2_1.rst               5112059 2.1, clean, PASS       +0.801 func 0.000 +0.114 0        0 (0)    cells 0.604 mm2, 61,773 placed
19_withdrawn_releases.rst        630371e 2.1, clean, PASS       +0.801 func 0.000 +0.114 0        0 (0)    1.0 to 2.0 withdrawn
================================ ======= ====================== =========== ===== ====== ======== ======== ====================================
