.. ============================================================================
.. runs.rst                   Table of flow runs
.. ============================================================================

==================
Ferrara-CCE Runs
==================

Every run of the full design that decided something is listed below, failed
runs too. Each has a short record beside this table. Timing is at SS with
placement parasitics and ideal clocks until a tree is built. A dash marks a
figure that the run's stage does not give.

.. table:: Runs

   ===  ==========  =======  ===========  =========  =========  ========  ========  ====  ==========  =========================
   Run  Commit      Stage    WNS (ps)     TNS (ns)   Hold (ps)  Overflow  DRC       Util  Cells       Record
   ===  ==========  =======  ===========  =========  =========  ========  ========  ====  ==========  =========================
   1    4af2013     synth    --           --         --         --        --        --    108,477     001_first_synthesis.rst
   2    4af2013     place    -735.4       -493.9     -22.5      8.94      --        52%   104,729     002_first_placement.rst
   3    9432798     place    -121.6       -3.27      -22.0      --        --        52%   111,195     003_phase_copies.rst
   4    d5b7b28     place    -1.9         -0.002     -22.3      8.75      --        51%   107,258     004_outline_and_repair.rst
   5    4ec2a27     cts      -81.3        -9.72      +8.1       --        --        --    --          005_cts_trial.rst
   6    4ec2a27     gpl      --           --         --         --        --        --    --          006_scan_in_flow.rst
   7    ab412c2     cts      -1.32        --         +13.27     0         --        --    --          007_slvt_tree.rst
   8    ab412c2     place    -152         --         --         --        --        --    --          008_scan_port_constraints.rst
   9    ab412c2     place    -2.2         -0.003     --         --        --        --    --          009_scan_placed.rst
   10   6aa80a8     grt      +0.24        --         +15.0      0         --        --    --          010_tree_fixes.rst
   11   ac5fe1b     final    -0.78        -0.001     +3.7       0         184       54%   110,807     011_first_full_pass.rst
   11a  b4a9c48     eco      +4.92        0          +7.6       0         179       54%   110,807     011a_eco.rst
   13   bd0d1d9     final    +14.30       0          +2.92      0         --        54%   110,807     013_repair_constraints.rst
   13a  bd0d1d9     eco      +14.00       0          +12.70     0         0         54%   110,807     013_repair_constraints.rst
   14   fa9d711     final    +16.85       0          +2.62      0         --        54%   110,807     014_test_enable_tree.rst
   14a  fa9d711     eco      +17.60       0          +11.18     0         0         54%   110,807     014_test_enable_tree.rst
   15   7c22993     final    +16.98       0          +1.97      0         --        54%   110,807     015_rebuild.rst
   15a  7c22993     eco      +13.89       0          +12.55     0         0         54%   110,807     015_rebuild.rst
   16a  bd181d6     eco      +11.39       0          +12.43     0         0         54%   110,807     016_eco_cells.rst
   17   7513dba     final    +16.98       0          +1.97      0         --        54%   110,807     017_clean_signoff.rst
   17a  7513dba     eco      +11.39       0          +12.43     0         0         54%   110,807     017_clean_signoff.rst
   18   7513dba*    grt      +0.18        --         +11.2      0         --        --    --          018_notch_fill_trial.rst
   19   904d7e3*    grt      --           --         -27.2      --        --        --    --          019_tree_trials.rst
   20   7ea0a70     final    -3.11        -0.003     +0.29      0         --        54%   111,064     020_release_1_1.rst
   20a  7ea0a70     eco      -0.76        -0.001     +11.68     0         --        54%   111,064     020_release_1_1.rst
   20b  67afc8b     eco      +12.98       0          +7.07      0         0         54%   111,064     020_release_1_1.rst
   21   602a8a3     final    -3.11        -0.003     +0.29      0         --        54%   111,064     021_release_1_2.rst
   21a  9760bc7     eco      +16.16       0          +12.06     0         0         54%   111,064     021_release_1_2.rst
   ===  ==========  =======  ===========  =========  =========  ========  ========  ====  ==========  =========================

Run 16 starts from run 15's routed block, so it has an ECO row only. Run 17
rebuilt every stage from an empty build folder. Run 18 is a placement trial
on 7513dba with two changes (density 0.54, update register guided to the
east pins), taken through global route only; its hold repair there left
endpoints inside the 15 ps margin (RSZ-0064).
Run 19 is a set of clock tree trials on 904d7e3's placement, each changing
only the tree script; the row gives trial G, whose hold after the tree stage
is shown, and whose global route stopped on congestion (GRT-0232), as did
trials C and H.
Run 20 rebuilt every stage from an empty build folder at 7ea0a70; its ECO
(20a) ended 0.76 ps short of setup in the final report, and the ECO and later
stages ran again with a 15 ps setup margin at 67afc8b (20b), which the
sign-off passed. Its trial H is recorded with it.
Run 21 rebuilt every stage from an empty build folder. It began at 602a8a3,
and its clone moved to 9760bc7 during global routing; the two differ only in
the ECO's clock gate threshold and a document, which no earlier stage reads.
Up to the final report it repeats run 20's figures; its ECO (21a) was signed
off.
Overflow at placement is the global placer's routing estimate; from run 7 on
it is the global router's. Cells are standard cells without fill, taps or
macros, at synthesis from run 11 on. DRC counts the sign-off's judged markers
in the windows it sampled. Hold is at the flow's fast corner.
