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
===  ==================  ==============  ========  ========  =========  ========  ===  ===========
