###########
Run records
###########

Every run that decided something is listed below with its record. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with the specification's uncertainty
and 5% OCV. Before the clock tree the clocks are ideal, and synthesis figures
have no wires, so they only rank the RTL's paths.

===  =======================  ==========  =========  =========  ======================  ========  =====  ============  ================================
Run  Stage reached            WNS (ps)    TNS (ps)   Hold (ps)  Global-route overflow   DRC       Cells  Area (um2)    Record
===  =======================  ==========  =========  =========  ======================  ========  =====  ============  ================================
1    synthesis, depth 16          -181.0    -3900.6      -12.4  not run                 not run   36891          8158  `01_first_synthesis.rst`
2    synthesis, depth 24           +20.7        0.0      -12.4  not run                 not run   40698          8771  `01_first_synthesis.rst`
3    placement                     +24.3        0.0       +0.0  0 (probe)               not run   44230         10075  `02_first_placement.rst`
4    bench, mutants           n/a         n/a        n/a        n/a                     n/a       n/a    n/a           `03_mutants.rst`
5    clock tree                     -0.8       -1.7       -9.8  not finished            not run   n/a    n/a           `04_first_clock_tree.rst`
6    sign-off, fixed outline       -11.3      -16.3      -53.6  0                       0         49549         10690  `05_first_full_run.rst`
7    global route                   -4.9       -6.8       +0.0  0                       not run   n/a    n/a           `06_closure_groute.rst`
8    global route                   +3.9        0.0       +0.0  0                       not run   n/a    n/a           `06_closure_groute.rst`
9    rerouted ECO on run 6    n/a         n/a        n/a        n/a                     DRT-1231  n/a    n/a           `07_eco_reroute.rst`
10   ECO reroute, sessions    n/a         n/a        n/a        n/a                     stopped   n/a    n/a           `07_eco_reroute.rst`
11   flavour ECO on run 6          -11.5      -16.7       +2.0  n/a                     n/a       n/a    n/a           `07_eco_reroute.rst`
12   droute of run 8          n/a         n/a        n/a        0                       killed    n/a    n/a           `08_release.rst`
13   release, sign-off              +3.5        0.0      -39.3  0                       0         49479         10608  `08_release.rst`
14   shift stage alone              +0.8        0.0       +1.0  n/a                     not run   n/a    n/a           `08_release.rst`
15   release 1.1, sign-off          +3.7        0.0       +2.2  0                       0         49261         10593  `09_run15.rst`
16   global route, fanout 64        +9.2        0.0       +0.1  0                       not run   n/a    n/a           `09_run15.rst`
17   release 1.2, sign-off          +5.2        0.0       +2.5  0                       0         49489         10636  `10_run17.rst`
18   release 1.3, sign-off          +2.4        0.0       +7.1  0                       0         51841         10833  `11_run18.rst`
19   1.4 fix, sign-off            -212.4    -6234.0       +7.4  0 (M2 to M4)            26 short  51841         10833  `12_run19.rst`
20   spacing, 1.3 and fix     n/a         n/a        n/a        n/a                     9 gaps    51841         10833  `13_run20.rst`
===  =======================  ==========  =========  =========  ======================  ========  =====  ============  ================================

Cells are instances of the netlist or database, macros, ties and tap cells
included. Run 18's count is sign-off's placed cells, which leave out taps,
fill and macros (the own spare check counts the same 51,841). Area is the
cell and macro area. Hold is the worst of SS and FF,
and from run 6 on the worst of both modes. Figures of runs 6, 13, 15, 17, 18 and 19
are sign-off's, on its own extraction of the final layout. Run 19 rewires
spare cells of run 18's database, so its cells and area are run 18's, and its
DRC column counts the router's shorts. Run 20 rebuilt release 1.3 and the
fix and measured every M1 to M3 gap against 18 nm; its DRC column counts
the fix's gaps (release 1.3 has none). ``signoff.csv`` beside this file is
written by ``signoff run signoff/ring_stop.toml --record`` and holds the main
figures that later runs are compared with.
