Runs
====

One row a run that decided something. Slacks are at SS in ``func`` for setup
and FF for hold, in ps. Records of each run are beside this file.

===  =======  =========  ===========  ======  =====  =====  ========  =========  =============
run  commit   stage      LONG_WINDOW  WNS     TNS    hold   overflow  DRC        std-cell area
===  =======  =========  ===========  ======  =====  =====  ========  =========  =============
01   6f626eb  synthesis  6            --      --     --     --        --         9,379 um2
01   6f626eb  synthesis  5 (trial)    --      --     --     --        --         8,734 um2
02   early    placed     6            -2,122  -10.0  +12.7  --        --         --
02   2d78ecd  placed     5            +64.2   0      +12.6  0, trial  --         9,271 um2
03   2d78ecd  routed     5            +34.3   0      -9.6   0         1,985 (*)  --
===  =======  =========  ===========  ======  =====  =====  ========  =========  =============

TNS is in ns. The early row of run 02 was made before the ``scan_en`` budget
was set and is kept for its diagnosis (Run 02 record). (*) The router's own
count after two passes; the kit's DRC deck has not run on that layout. Run 03
used the RTL of 2d78ecd with the back-end scripts committed after it.
