Runs
====

Each row is one run that decided something; its record is named in the last column.
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV and the
specification's uncertainties, on ideal clocks until the clock trees are built and with
sign-off's extracted parasitics after routing. Sign-off runs 1 to 3 kept only the worst setup
slack of all clocks, which their record gives. Overflow is that of a
global route on Metal2 to Metal5, a trial one before routing. DRC counts the
router's markers. Area counts standard cells without fill, and the
eight SRAMs (770,133 um2) apart, or the derivative's four (602,600 um2). The ECO rows route only the changed nets, whose global
route overflow is not read. In the fresh runs WNS per clock comes from
``scripts/clock_slack.tcl`` on sign-off's parasitics and counts recovery checks too. The
metal-only trials of release 1.3 give the ECO stage's own slack after its repair, worst over
all path groups, in the sample_clk column (for T1, which had no repair, before it).

=========================  ==================  ===================  =================  ========  =========  ========  ========  ===============  ========================
Run                        Stage reached       WNS sample_clk (ns)  WNS pipe_clk (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Cell area (um2)  Record
=========================  ==================  ===================  =================  ========  =========  ========  ========  ===============  ========================
placement, free placer     detailed placement  0.695                -0.127             -0.698    not read   36,610    not run   not read         trial_placement.rst
placement, middle region   timing repair       1.681                0.550              0.000     0.392      4,475     not run   452,569          trial_placement.rst
placement, units in bands  timing repair       1.338                1.311              0.000     0.326      17        not run   504,640          congestion.rst
sign-off run 1             GDS, sign-off       not read             not read           0.000     0.034      0         0         538,775          route_signoff.rst
sign-off run 2             GDS, sign-off       not read             not read           0.000     0.075      0         0         570,585          route_signoff.rst
sign-off run 3             GDS, sign-off       not read             not read           0.000     0.045      0         0         544,732          route_signoff.rst
sign-off run 4             GDS, sign-off       0.705                0.866              0.000     0.032      0         0         553,432          route_signoff.rst
sign-off run 5             GDS, sign-off       0.330                0.608              0.000     0.032      0         0         544,041          route_signoff.rst
sign-off run 6             GDS, sign-off       -0.052               0.505              -0.052    0.054      0         0         544,090          route_signoff.rst
timing ECO on run 6        GDS, sign-off       0.413                0.505              0.000     0.054      0         0         544,091          eco_timing.rst
data slew limit 0.75 ns    GDS, part sign-off  0.982                0.588              0.000     0.048      0         0         569,025          drivers_on_long_nets.rst
scan_en timed, fresh run   GDS, sign-off       0.747                0.461              0.000     0.028      0         0         567,553          closure.rst
ECO, flops far from leaf   GDS, part sign-off  -0.050               not read           -0.081    not read   not read  0         not read         eco_layout.rst
ECO, fresh clone           GDS, sign-off       0.265                0.461              0.000     0.036      not read  0         568,588          eco_layout.rst
link fix, base rebuild     GDS, sign-off       0.499                0.623              0.000     0.064      0         0         571,899          link_fix.rst
ECO on a buf_1 leaf        GDS, sign-off       not read             not read           0.000     0.064      not read  0         573,010          link_fix.rst
release 1.1, fresh clone   GDS, sign-off       0.499                0.623              0.000     0.064      0         0         571,899          link_fix.rst
ECO, release 1.1           GDS, sign-off       0.460                0.620              0.000     0.064      not read  0         572,997          link_fix.rst
trunk and tree builder     GDS, power only     not read             not read           not read  not read   0         not read  not read         release_1_2.rst
release 1.2, first build   GDS, sign-off       0.411                0.614              0.000     0.056      0         0         569,595          release_1_2.rst
release 1.2, fresh clone   GDS, sign-off       0.411                0.614              0.000     0.056      0         0         569,595          release_1_2.rst
ECO, release 1.2           GDS, sign-off       0.342                0.614              0.000     0.056      not read  0         570,694          release_1_2.rst
metal-only trial T1        ECO stage           -11.390              not read           not read  not read   not read  not run   not read         release_1_3.rst
metal-only trial T2        ECO stage           -0.700               not read           not read  not read   not read  not run   not read         release_1_3.rst
metal-only trial T5        ECO stage           -0.766               not read           not read  not read   not read  not run   not read         release_1_3.rst
metal-only trial T6        GDS, sign-off       0.033                not read           0.000     0.053      not read  0         not read         release_1_3.rst
metal-only trial T9        ECO stage           0.156                not read           not read  0.056      not read  not run   not read         release_1_3.rst
metal-only trial T10       ECO stage           0.042                not read           not read  0.032      not read  not run   not read         release_1_3.rst
release 1.3, fresh clone   GDS, sign-off       0.736                0.827              0.000     0.054      0         0         588,482          release_1_3.rst
ECO, release 1.3           GDS, sign-off       0.150                0.827              0.000     0.049      not read  0         588,482          release_1_3.rst
fallback, release 1.3      GDS, sign-off       0.364                0.827              0.000     0.053      not read  0         588,524          release_1_3.rst
derivative, free placer    timing repair       1.566                0.192              0.000     not read   not run   not run   not read         release_1_4.rst
derivative, locked reads   timing repair       1.043                0.526              0.000     not read   not run   not run   not read         release_1_4.rst
derivative B1              GDS, part sign-off  1.268                0.181              0.000     0.010      0         0         not read         release_1_4.rst
derivative B2              GDS, sign-off       1.540                0.464              0.000     0.023      0         0         548,373          release_1_4.rst
derivative B2, fallback    GDS, sign-off       0.449                0.464              0.000     0.023      not read  0         548,096          release_1_4.rst
derivative B2, ECO         GDS, sign-off       0.232                0.465              0.000     0.023      not read  0         548,373          release_1_4.rst
derivative B3, ECO         ECO stage           -0.072               not read           not read  0.034      not read  not run   not read         skew_1_3.rst
derivative 1.4.1, ECO T1   GDS, part sign-off  -0.055               not read           -0.072    0.066      not read  not run   not read         release_1_4_1.rst
derivative 1.4.1, fresh    GDS, sign-off       0.998                0.463              0.000     0.071      0         0         548,513          release_1_4_1.rst
1.4.1 fallback, fresh      GDS, sign-off       0.396                0.463              0.000     0.069      not read  0         548,235          release_1_4_1.rst
1.4.1 ECO, fresh           GDS, sign-off       0.028                0.464              0.000     0.066      not read  0         548,513          release_1_4_1.rst
derivative 1.5, ECO T1     ECO stage           -1.807               not read           not read  0.100      not read  not run   not read         release_1_5.rst
derivative 1.5, ECO T2     GDS, part sign-off  0.466                not read           not read  0.096      not read  not run   not read         release_1_5.rst
1.5 released ECO, T1       GDS, part sign-off  -0.046               not read           -0.046    0.066      not read  not run   not read         release_1_5.rst
1.5 first base, fresh       GDS, sign-off       0.697                0.812              0.000     0.067      0         0         589,074          release_1_5.rst
1.5 first fallback, fresh   GDS, sign-off       0.569                0.812              0.000     0.067      not read  0         589,029          release_1_5.rst
1.5 first ECO, fresh        GDS, sign-off       0.273                0.812              0.000     0.066      not read  0         589,074          release_1_5.rst
derivative 1.5, fresh      GDS, sign-off       1.321                0.487              0.000     0.094      0         0         535,731          release_1_5.rst
1.5 derivative fallback    GDS, sign-off       0.727                0.487              0.000     0.097      not read  0         535,781          release_1_5.rst
1.5 derivative ECO         GDS, sign-off       0.217                0.488              0.000     0.096      not read  0         535,731          release_1_5.rst
1.5 released, shared ties  global route        not read             not read           not read  not read   1         not run   557,391          release_1_5.rst
1.5 released, gap blocks   GDS, part sign-off  0.783                not read           not read  0.040      0         0         578,394          release_1_5.rst
1.5 released ECO, T2       ECO stage           -0.049               not read           not read  0.057      not read  not run   not read         release_1_5.rst
1.5 released ECO, T3       ECO stage           -0.071               not read           not read  0.055      not read  not run   not read         release_1_5.rst
1.5 released ECO, T4       ECO stage           -0.157               not read           not read  0.055      not read  not run   not read         release_1_5.rst
1.5 released ECO, T5       ECO stage           -0.014               not read           not read  0.055      not read  not run   not read         release_1_5.rst
1.5 released ECO, T6       ECO stage           -0.572               not read           not read  0.055      not read  not run   not read         release_1_5.rst
1.5 released ECO, T7       GDS, part sign-off  0.215                not read           not read  0.052      not read  0         578,394          release_1_5.rst
release 1.5, fresh         GDS, sign-off       0.783                0.859              0.000     0.040      0         0         578,394          release_1_5.rst
1.5 fallback, fresh        GDS, sign-off       0.431                0.859              0.000     0.040      not read  0         578,257          release_1_5.rst
1.5 released ECO, fresh    GDS, sign-off       0.215                0.858              0.000     0.052      not read  0         578,394          release_1_5.rst
1.6 released, first base   GDS                 0.834                not read           not read  0.060      not read  not read  not read         release_1_6.rst
1.6 released ECO, U1       ECO stage           -0.623               not read           not read  0.060      not read  not run   not read         release_1_6.rst
1.6 fallback, V1           ECO stage           0.204                not read           not read  0.060      not read  not run   not read         release_1_6.rst
1.6 released, NAND2 pool   GDS                 0.760                not read           not read  0.066      not read  not read  not read         release_1_6.rst
1.6 released ECO, U2       ECO stage           -0.236               not read           not read  0.055      not read  not run   not read         release_1_6.rst
1.6 fallback, V2           ECO stage           -0.452               not read           not read  0.054      not read  not run   not read         release_1_6.rst
1.6 released ECO, U3       ECO stage           0.108                not read           not read  0.055      not read  not run   not read         release_1_6.rst
1.6 fallback, V3           ECO stage           0.232                not read           not read  0.054      not read  not run   not read         release_1_6.rst
release 1.6, fresh         GDS, sign-off       0.831                not read           0.000     0.026      not read  0         576,348          release_1_6.rst
1.6 fallback, fresh        GDS, sign-off       0.317                not read           0.000     0.027      not read  0         576,391          release_1_6.rst
1.6 released ECO, fresh    GDS, sign-off       0.165                not read           0.000     0.028      not read  0         576,348          release_1_6.rst
1.6 derivative, fresh      GDS, sign-off       0.420                not read           0.000     0.083      not read  0         551,432          release_1_6.rst
1.6 derivative fallback    GDS, sign-off       0.420                not read           0.000     0.083      not read  0         551,510          release_1_6.rst
1.6 derivative ECO         GDS, sign-off       0.276                not read           0.000     0.083      not read  0         551,432          release_1_6.rst
=========================  ==================  ===================  =================  ========  =========  ========  ========  ===============  ========================
