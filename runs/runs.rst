Runs
====

Each row is one run that decided something, at the slow corner. Slack is the core clock's group
with ideal clocks (the lane window waits for the clock tree). Hold, overflow and DRC come with the
clock tree and routing, which no run has reached yet.

========  ===========  =============  ========  =========  =========  ====  ========  ===  =============  ==============================
commit    level        stage reached  WNS (ps)  TNS (ns)   lane WNS   hold  overflow  DRC  cell area um2  record
========  ===========  =============  ========  =========  =========  ====  ========  ===  =============  ==============================
4d36dd0   txcal_chan   placement      -52.7     -3.71      -83        --    --        --   11,770         first_placement.rst
4d36dd0   txcal        placement      -781.5    -304.8     -101       --    --        --   --             first_placement.rst
f4bfe0c   txcal_chan   placement      -98.8     --         -83        --    --        --   --             CI run, RTL before eff3a0e
f4bfe0c   txcal        placement      -447.1    --         -101       --    --        --   --             CI run, case analysis in
eff3a0e   txcal_chan   placement      -50.7     -3.56      -83        --    --        --   11,895         RTL pipelining
02913ff   txcal_chan   placement      -14.5     -0.024     -83        --    --        --   11,581         placement repair
19ccf8f   txcal_chan   placement      +23.2     0          -83        --    --        --   11,964         dont-use list in the repair
3ffdb29   txcal        placement      +65.8     0          -102       --    --        --   85,548 (all)   placement_closure.rst
========  ===========  =============  ========  =========  =========  ====  ========  ===  =============  ==============================
