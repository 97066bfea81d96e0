.. ===========================================================================
.. runs.rst: table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record beside this file. Table 1
lists them. Slacks are at the slow corner (ss, 1.60 V, 100 C) in ``func``
unless the record says otherwise; area is the standard-cell area without
the SRAMs.

===  ==================  ==============  ========  ========  =========  ========  ===  ===========
Run  Record              Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um^2)
===  ==================  ==============  ========  ========  =========  ========  ===  ===========
01   01_synthesis_taps   synthesis       -0.57     -4.09     \-         \-        \-   209,759
02   02_placement        placement       +0.187    0.000     -0.514     1,410     \-   236,098
03   03_route_signoff    sign-off        +0.248    0.000     +0.080     33        0    294,805
04   04_routed_eco       sign-off, part  +0.309    0.000     +0.108     13        0    297,460
05   05_idle_clock_tree  clock tree      -0.826    -1.631    +0.349     \-        \-   \-
06   06_signoff          sign-off        +0.309    0.000     +0.108     13        0    297,457
07   07_idle_causes      power table     \-        \-        \-         \-        \-   \-
08   08_idle_gate_trees  route, power    -0.643    -1.870    +0.480     \-        0    \-
09   09_idle_activity    route, power    +0.110    0.000     +0.125     \-        0    \-
10a  10_idle_combined    route, power    -1.140    -5.108    +0.126     \-        0    \-
10b  10_idle_combined    route, power    +0.158    0.000     +0.127     \-        0    \-
10c  10_idle_combined    route, power    +0.020    0.000     +0.082     \-        0    \-
11   11_signoff_a        sign-off        +0.119    0.000     +0.077     \-        0    298,272
12   12_signoff_b        sign-off        +0.115    0.000     +0.078     \-        0    298,977
13a  13_pipeline_gate    slack, power    -0.090    -0.090    +0.086     \-        0    \-
13b  13_pipeline_gate    route           -0.198    -0.311    +0.055     \-        0    \-
13c  13_pipeline_gate    slack, power    +0.108    0.000     +0.089     \-        0    \-
14   14_signoff_a        sign-off        +0.108    0.000     +0.089     \-        0    299,672
15   15_signoff_b        sign-off        +0.111    0.000     +0.089     \-        0    300,378
16a  16_signoff_wrap     sign-off        +0.108    0.000     +0.089     \-        0    299,672
16b  16_signoff_wrap     sign-off        +0.111    0.000     +0.089     \-        0    300,378
17a  17_signoff_edges    sign-off        +0.108    0.000     +0.089     \-        0    299,672
17b  17_signoff_edges    sign-off        +0.111    0.000     +0.089     \-        0    300,378
18a  18_signoff_scan_en  sign-off        +0.108    0.000     +0.089     \-        0    299,672
18b  18_signoff_scan_en  sign-off        +0.111    0.000     +0.089     \-        0    300,378
19a  19_signoff_gds      sign-off        +0.108    0.000     +0.089     \-        0    299,672
19b  19_signoff_gds      sign-off        +0.111    0.000     +0.089     \-        0    300,378
20   20_spare_trials     ECO trials      +0.174    0.000     +0.081     \-        0    \-
21a  21_signoff_metal    sign-off        +0.204    0.000     +0.078     \-        0    300,807
21b  21_signoff_metal    sign-off        +0.207    0.000     +0.076     \-        0    300,807
22   22_trial_100        placement       -1.953    -24.699   -0.529     \-        \-   \-
23   23_routed_trials    route           -2.094    -20.805   +0.022     \-        0    \-
23a  23_routed_trials    route           -0.662    -1.256    +0.093     \-        0    \-
23b  23_routed_trials    route           -0.952    -0.952    +0.082     \-        0    \-
24a  24_signoff_trials   sign-off        +1.244    0.000     +0.087     \-        0    304,367
24c  24_signoff_trials   sign-off        +0.223    0.000     +0.097     \-        0    306,142
25a  25_signoff_three    sign-off        +1.244    0.000     +0.087     \-        0    304,367
25b  25_signoff_three    sign-off        +1.247    0.000     +0.085     \-        0    304,367
25c  25_signoff_three    sign-off        +0.223    0.000     +0.097     \-        0    306,142
26   26_trial_2k         placement       +0.857    0.000     -0.517     0         \-   294,002
27a  27_signoff_four     sign-off        +1.244    0.000     +0.087     \-        0    304,367
27b  27_signoff_four     sign-off        +1.247    0.000     +0.085     \-        0    304,367
27c  27_signoff_four     sign-off        +0.223    0.000     +0.097     \-        0    306,142
27d  27_signoff_four     sign-off        +1.038    0.000     +0.088     \-        0    294,764
28   28_power_breakdown  power table     \-        \-        \-         \-        \-   \-
29a  29_power_trials     slack, power    +1.205    0.000     +0.088     \-        \-   \-
29b  29_power_trials     slack, power    +1.279    0.000     +0.084     \-        \-   \-
30a  30_signoff_four     sign-off        +1.244    0.000     +0.087     \-        0    304,367
30b  30_signoff_four     sign-off        +1.247    0.000     +0.085     \-        0    304,367
30c  30_signoff_four     sign-off        +0.223    0.000     +0.097     \-        0    306,142
30d  30_signoff_four     sign-off        +1.279    0.000     +0.084     \-        0    300,861
32a  32_signoff_stopped  sign-off        +1.431    0.000     +0.083     \-        0    307,661
32b  32_signoff_stopped  sign-off        +1.428    0.000     +0.080     \-        0    \-
33a  33_reset_edges      sign-off        +1.500    0.000     +0.091     \-        0    306,270
33b  33_reset_edges      sign-off        +1.500    0.000     +0.091     \-        0    306,270
33c  33_reset_edges      sign-off        +0.391    0.000     +0.087     \-        0    313,363
33d  33_reset_edges      sign-off        +1.891    0.000     +0.093     \-        0    306,049
34a  34_short_resets     sign-off        +1.180    0.000     +0.077     \-        0    305,975
34b  34_short_resets     sign-off        +1.178    0.000     +0.079     \-        0    305,975
34c  34_short_resets     sign-off        +0.420    0.000     +0.097     \-        0    316,716
34d  34_short_resets     sign-off        +1.171    0.000     +0.090     \-        0    297,057
===  ==================  ==============  ========  ========  =========  ========  ===  ===========

Runs 08 to 10, 13b and 20 give the flow's own figures after its ECO
stage (slow corner for setup, fast for hold), not sign-off's, and were
not signed off; run 20 gives those of its last trial, on revision B. Runs 13a and 13c give sign-off's timing and power checks
alone (``--only``). Runs 22 to 23b and 24c are the 10 ns grade
``dtu-100``, whose slacks are at 10 ns; runs 22 to 23b give the flow's
own figures. Runs 24a and 24c are trial sign-offs of revision A and the
grade that passed every check but ``record``. Run 25 is the release
build of the three levels, 25c the grade. Run 26 is the placed trial of
the derivative ``dtu-2k``, with the flow's own figures and ideal clocks. Run 27 is the release
build of the four levels, 27c the grade and 27d the derivative. Run 28
splits the derivative's power by class, and run 29 gives its power
trials with sign-off's slack and power checks alone (``--only``), 29a
for trial t6 and 29b for t10. Run 30 is the release build of release
5.0, 30c the grade and 30d the derivative, which ended open on its
standard-cell power. Run 31 gives the trials of release 6.0's layouts (no row: its figures are
the flow's and the grade's slack and electrical checks), and run 32
the release build of revisions A (32a) and B (32b), stopped before the
grade and the derivative. Run 33 is the release build of release 7.0,
33c the grade and 33d the derivative, which ended open on its
standard-cell power. Run 34 is the release build of release 8.0, 34c the
grade and 34d the derivative, which ended open on its standard-cell
power; its trials of the derivative's power have no row.
