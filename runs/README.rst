.. ===========================================================================
.. README.rst : runs table of the Fayette-BSG core
.. ===========================================================================

=====================
Fayette-BSG runs
=====================

The following table lists every run that decided something, failed ones
too. Slack is setup slack at the slow corner with the 10% derate and
setup uncertainty, with ideal clocks before the clock tree. Once routed,
slack is sign-off's, and hold is the worst over the corners. Overflow
counts gcell edges over the global router's reduced capacity. Area is the
placed standard-cell area without macros. A dash marks a figure that the
stage does not give.

===== ============= ================ ========== =========== ====== ========== ===== ============ ===========================
Run   Level         Stage reached    WNS (ns)   TNS (ns)    Hold   Overflow   DRC   Area (um2)   Record
===== ============= ================ ========== =========== ====== ========== ===== ============ ===========================
001   beacon_group  synthesis        -0.219     -0.665      -      -          -     164,433      001_first_synthesis.rst
001   fayette_core  synthesis        -0.712     -18.044     -      -          -     347,197      001_first_synthesis.rst
002   beacon_group  synthesis        +0.733     0           -      -          -     164,087      002_synthesis_estimate.rst
002   fayette_core  synthesis        +0.309     0           -      -          -     363,199      002_synthesis_estimate.rst
003   beacon_group  placement        +0.616     0           -      -          -     222,551      003_first_placement.rst
003   fayette_core  placement        -12.919    -2,340.4    -      -          -     546,726      003_first_placement.rst
003   beacon_group  placement, span  +0.591     0           -      -          -     227,421      003_first_placement.rst
                    6
004   fayette_core  placement        +0.664     0           -      -          -     460,722      004_top_placement_closure.rst
005   beacon_group  clock tree       +0.348     0           +0.031 -          -     244,334      005_partition_clock_tree.rst
006   beacon_group  routed,          +0.958     0           +0.044 5          0     247,061      006_partition_route_signoff.rst
                    sign-off
007   beacon_group  sign-off PASS    +0.958     0           +0.044 -          0     247,061      007_partition_signoff_pass.rst
008   fayette_core  routed, partial  +0.692     0           +0.039 4,090      0     505,958      008_top_clock_route.rst
                    sign-off
009   fayette_core  routed,          +1.343     0           +0.056 4,009      0     513,760      009_top_first_signoff.rst
                    sign-off OPEN
010   fayette_core  sign-off PASS    +1.500     0           +0.026 -          0     513,421      010_top_signoff_pass.rst
011   both          clean rebuild,   +0.958,    0           +0.044 -          0     -            011_clean_rebuild.rst
                    sign-off PASS    +1.500                 +0.026
012   fayette_core  routed, hold     +1.316     0           +0.047 4,055      0     515,643      012_fold_hold_margin_eco.rst
                    margin, partial
                    sign-off
013   beacon_group  three rows, 2:1, +0.699     0           +0.061 2          0     254,613      013_partition_three_rows.rst
                    sign-off PASS
014   fayette_core  strips widened,  +1.370     0           +0.033 12         -     512,599      014_top_strips.rst
                    routed, trunk    (flow)                 (flow)
                    report FAIL
015   both          trunk routed     +0.705,    0           +0.061 2,         0     254,613,     015_trunk_first.rst
                    first, sign-off  +1.184                 +0.073 24               518,002
                    PASS, recorded
016   both          release 1.0,     +0.705,    0           +0.061 -          0     254,613,     016_release_1_0.rst
                    clean checkout,  +1.184                 +0.073                  518,002
                    SIGNOFF PASS
017   both          release 1.1,     +0.705,    0           +0.061 2,         0     254,613,     017_release_1_1.rst
                    fill, capture,   +1.628                 +0.068 154              520,380
                    SIGNOFF PASS,
                    recorded
018   both          release 1.1,     +0.705,    0           +0.061 -          0     254,613,     018_release_1_1_clean.rst
                    clean checkout,  +1.628                 +0.068                  520,380
                    SIGNOFF PASS
019   both          release 1.2      +0.704,    0           +0.053 0 -> 1,    0     258,031,     019_release_1_2_eco.rst
                    logic ECO,       +1.626                 +0.068 32 -> 25         527,390
                    SIGNOFF PASS,
                    recorded
020   both          release 1.2,     +0.704,    0           +0.053 -          0     258,031,     020_release_1_2_clean.rst
                    clean checkout,  +1.626                 +0.068                  527,390
                    SIGNOFF PASS
021   fayette_core  release 1.3      +1.626     0           +0.068 -          0     527,390      021_release_1_3_metal.rst
                    metal-only, 32
                    passed, record
                    rows written
022   both          release 1.3,     +0.704,    0           +0.053 -          0     258,031,     022_release_1_3_clean.rst
                    clean checkout,  +1.626                 +0.068                  527,390
                    all five
                    configurations
023   beacon_group  release 1.4      -          -           -      -          -     -            023_release_1_4_power_analysis.rst
                    power analysis
                    of release 1.2,
                    no layout
024   both          release 1.4      +0.685,    0           +0.047 -          0     262,000,     024_release_1_4_recovery.rst
                    power recovery,  +1.626                 +0.068                  527,390
                    SIGNOFF PASS,
                    recorded
025   both          release 1.4,     +0.685,    0           +0.047 -          0     262,000,     025_release_1_4_clean.rst
                    clean checkout,  +1.626                 +0.068                  527,390
                    both 1.4 runs
                    and release runs
026   both          release 1.4,     -          -           -      -          -     -            027_release_1_4_make_signoff.rst
                    clean make
                    signoff, stopped
                    at the
                    partitions (a
                    race of two
                    makes)
027   both          release 1.4,     +0.685,    0           +0.047 -          0     262,000,     027_release_1_4_make_signoff.rst
                    clean make       +1.626                 +0.068                  527,390
                    signoff, seven
                    SIGNOFF PASS, 4
                    listed misses
028   both          release 1.5      -          -           -      -          -     -            028_release_1_5_service_grade.rst
                    service grade
                    on release
                    1.4's layouts,
                    all pass
029   both          release 1.5,     +0.685,    0           +0.047 -          0     262,000,     029_release_1_5_clean.rst
                    clean make       +1.626                 +0.068                  527,390
                    signoff, seven
                    SIGNOFF PASS,
                    service steps
                    pass, 4 listed
                    misses
030   both          release 1.6      -          -           -      -          -     -            030_release_1_6_production_test.rst
                    production test
                    on release
                    1.4's layouts,
                    all pass
031   both          access checks    +0.685,    0           +0.047 -          0     262,000,     031_access_checks_clean.rst
                    in func, clean   +1.626                 +0.068                  527,390
                    make signoff,
                    seven SIGNOFF
                    PASS, netlists
                    unchanged, 4
                    listed misses
032   both          channel straps   +0.685,    0           +0.047 -          0     262,000,     032_channel_straps_clean.rst
                    6 um apart,      +1.626                 +0.068                  527,390
                    clean make
                    signoff, seven
                    SIGNOFF PASS,
                    own deck
                    clean, 4 listed
                    misses
===== ============= ================ ========== =========== ====== ========== ===== ============ ===========================
