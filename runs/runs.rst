Runs
====

Each row is one run that decided something, at the slow corner. Up to placement, slack is the
core clock's group with ideal clocks (the lane window waits for the clock tree). Routed rows give
the flat or sign-off timing on extracted parasitics, the global route's last overflow in tracks
and the router's markers.

=======  ==========  =============  ========  ========  ========  ====  ========  =====  =============  ===============================================
commit   level       stage reached  WNS (ps)  TNS (ns)  lane WNS  hold  overflow  DRC    cell area um2  record
=======  ==========  =============  ========  ========  ========  ====  ========  =====  =============  ===============================================
4d36dd0  txcal_chan  placement      -52.7     -3.71     -83       --    --        --     11,770         first_placement.rst
4d36dd0  txcal       placement      -781.5    -304.8    -101      --    --        --     --             first_placement.rst
f4bfe0c  txcal_chan  placement      -98.8     --        -83       --    --        --     --             CI run, RTL before eff3a0e
f4bfe0c  txcal       placement      -447.1    --        -101      --    --        --     --             CI run, case analysis in
eff3a0e  txcal_chan  placement      -50.7     -3.56     -83       --    --        --     11,895         RTL pipelining
02913ff  txcal_chan  placement      -14.5     -0.024    -83       --    --        --     11,581         placement repair
19ccf8f  txcal_chan  placement      +23.2     0         -83       --    --        --     11,964         dont-use list in the repair
3ffdb29  txcal       placement      +65.8     0         -102      --    --        --     85,548 (all)   placement_closure.rst
ec2d689  txcal       routed, R0     --        --        --        --    --        2,776  --             first_full_pass.rst, register files facing west
ec2d689  txcal_chan  routed, GDS    +11.8     0         met       +3.4  19        0      12,294         first_full_pass.rst, partition sign-off
ec2d689  txcal       routed, GDS    +0.95     0         -1.15     +2.7  479       0      86,025 (all)   first_full_pass.rst, flat timing of both levels
=======  ==========  =============  ========  ========  ========  ====  ========  =====  =============  ===============================================
