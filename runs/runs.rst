Runs
====

One row for each run that decided something. Timing is at the slow corner
with the 5% derates and 0.25 ns of setup uncertainty. Hold is at the worse
of the slow and fast corners. Placement rows use an ideal clock.

=============  =========  ==========  =============  ==========  ==========  ==========  ========  =====  ============  ===============================
Date           Level      Commit      Stage          Setup WNS   Setup TNS   Hold WNS    Overflow  DRC    Cell area     Record
=============  =========  ==========  =============  ==========  ==========  ==========  ========  =====  ============  ===============================
2026-12-25     slice      8386a03     placement      +0.227 to   0           --          --        --     --            2026-12-25-profiles
                                                     +0.406 ns
2026-12-25     top        e545628     placement      -0.059 ns   -0.100 ns   -0.258 ns   --        --     266,858 um2   2026-12-25-placement
2026-12-25     slice      1dc1c0d     placement      +0.248 ns   0           -0.600 ns   --        --     322,352 um2   2026-12-25-placement
2026-12-25     slice      ec7374c     clock tree     +0.016 ns   0           +0.046 ns   --        --     364,713 um2   2026-12-25-slice-backend
2026-12-25     slice      ec7374c     global route   -0.313 ns   --          +0.023 ns   0         --     --            2026-12-25-slice-backend
2026-12-25     slice      ec7374c     sign-off       +0.463 ns   0           +0.017 ns   0         0      368,956 um2   2026-12-25-slice-backend
2026-12-25     top        129a7f5     placement      -0.002 ns   -0.002 ns   -0.285 ns   --        --     266,661 um2   2026-12-25-top-backend
2026-12-25     top        129a7f5     clock tree     +0.112 ns   0           +0.043 ns   --        --     290,208 um2   2026-12-25-top-backend
2026-12-25     top        129a7f5     global route   -0.419 ns   --          -0.128 ns   0         --     --            2026-12-25-top-backend
2026-12-25     top        129a7f5     detail route   --          --          --          0         0      --            2026-12-25-top-backend
2026-12-25     top        e30b1df     detail route   --          --          --          0         0      --            2026-12-25-top-signoff
2026-12-25     top        e30b1df     sign-off       +0.124 ns   0           +0.010 ns   0         0      306,110 um2   2026-12-25-top-signoff
                                                                                                                        (FAIL: gatesim, open
                                                                                                                        net, capacitance)
2026-12-25     slice      c24a0f3     sign-off       --          --          -0.006 ns   0         0      --            2026-12-25-top-signoff
                                                                                                                        (FAIL: hold, slew)
2026-12-25     slice      53deab4     sign-off       +0.287 ns   0           +0.016 ns   0         0      370,150 um2   2026-12-25-top-signoff
2026-12-25     top        4c3a9f4     sign-off       +0.108 ns   0           +0.003 ns   0         0      302,056 um2   2026-12-25-top-signoff
                                                                                                                        (OPEN: bank 2 slew)
2026-12-25     slice      trial       extraction     --          --          --          0         0      --            2026-12-25-closure
                                                                                                                        (clock on Metal4/5:
                                                                                                                        spread 0.384 ns)
2026-12-25     slice      trial       extraction     --          --          --          0         0      --            2026-12-25-closure
                                                                                                                        (leaf balance:
                                                                                                                        spread 0.187 ns)
2026-12-25     slice      2bacbe9     sign-off       --          --          --          0         0      --            2026-12-25-release
                                                                                                                        (FAIL: slew 0.667 ns;
                                                                                                                        stopped in DRC)
2026-12-25     slice      e666df2     sign-off       +0.445 ns   0           +0.031 ns   0         0      382,976 um2   2026-12-25-release
2026-12-25     top        e666df2     global route   -0.256 ns   --          +0.019 ns   0         --     --            2026-12-25-release
2026-12-25     top        e666df2     sign-off       +0.125 ns   0           +0.030 ns   0         0      302,765 um2   2026-12-25-release
2026-12-25     slice      1ae00be     sign-off       +0.445 ns   0           +0.031 ns   0         0      382,976 um2   2026-12-25-release
2026-12-25     top        1ae00be     sign-off       +0.125 ns   0           +0.030 ns   0         0      302,765 um2   2026-12-25-release
2026-12-26     slice      f37c8b9     sign-off       +0.550 ns   0           +0.026 ns   0         0      382,838 um2   2026-12-26-eco-timing
                                                                                                                        (clean run, PASS)
2026-12-26     top        trial       sign-off       +0.168 ns   0           +0.040 ns   0         --     --            2026-12-26-eco-timing
                                                                                                                        (FAIL: capacitance;
                                                                                                                        stopped in DRC)
2026-12-26     top        f37c8b9     ECO            --          --          --          --        --     --            2026-12-26-eco-timing
                                                                                                                        (trial, DRT-1231)
2026-12-26     top        f2de943     ECO            +0.019 ns   0           +0.017 ns   --        0      305,186 um2   2026-12-26-eco-timing
                                                                                                                        (trial, whole new
                                                                                                                        route, 7 threads)
2026-12-26     slice      f2de943     sign-off       +0.550 ns   0           +0.026 ns   0         0      382,838 um2   2026-12-26-release-run
                                                                                                                        (release run, PASS)
2026-12-26     top        f2de943     sign-off       +0.017 ns   0           +0.017 ns   0         0      305,186 um2   2026-12-26-release-run
                                                                                                                        (release run, FAIL:
                                                                                                                        capacitance)
2026-12-26     top        610f739     ECO            +0.430 ns   0           +0.048 ns   --        0      305,097 um2   2026-12-26-release-run
                                                                                                                        (trial, second round)
2026-12-26     top        610f739     sign-off       +0.432 ns   0           +0.048 ns   0         0      305,097 um2   2026-12-26-release-run
                                                                                                                        (trial; FAIL: record
                                                                                                                        only, setup moved)
2026-12-26     slice      38a50ea     sign-off       +0.550 ns   0           +0.026 ns   0         0      382,838 um2   2026-12-26-release-1.1
                                                                                                                        (release build, PASS)
2026-12-26     top        38a50ea     ECO            --          --          --          --        0      --            2026-12-26-release-1.1
                                                                                                                        (whole new route,
                                                                                                                        2,485 s, 8 threads)
2026-12-26     top        38a50ea     sign-off       +0.432 ns   0           +0.048 ns   0         0      305,097 um2   2026-12-26-release-1.1
                                                                                                                        (release build, FAIL:
                                                                                                                        record only)
2026-12-26     both       b71ceac     sign-off       as above    0           as above    0         0      as above      2026-12-26-release-1.1
                                                                                                                        (same build, make
                                                                                                                        signoff and --release:
                                                                                                                        PASS)
2026-12-26     slice      89b7164     sign-off       +0.550 ns   0           +0.026 ns   0         0      382,838 um2   2026-12-26-release-1.1
                                                                                                                        (release 1.1, clean
                                                                                                                        build, PASS)
2026-12-26     top        89b7164     sign-off       +0.432 ns   0           +0.048 ns   0         0      305,097 um2   2026-12-26-release-1.1
                                                                                                                        (release 1.1, clean
                                                                                                                        build, PASS)
2026-12-26     both       89b7164     --release      as above    0           as above    0         0      as above      2026-12-26-release-1.1
                                                                                                                        (PASS)
2026-12-26     slice      38cde08     sign-off       +0.479 ns   0           +0.024 ns   0         0      330,662 um2   2026-12-26-area-recovery
                                                                                                                        (development build,
                                                                                                                        --record, PASS)
2026-12-26     top        trial       ECO            --          --          --          --        0      --            2026-12-26-area-recovery
                                                                                                                        (FAIL: one antenna pin
                                                                                                                        after the first round)
2026-12-26     top        38cde08     sign-off       +0.277 ns   0           +0.049 ns   0         0      284,534 um2   2026-12-26-area-recovery
                                                                                                                        (FAIL: capacitance at
                                                                                                                        typical, stale slice
                                                                                                                        view; then levels;
                                                                                                                        then --record, PASS)
2026-12-26     both       38cde08     --release      as above    0           as above    0         0      as above      2026-12-26-area-recovery
                                                                                                                        (development build,
                                                                                                                        PASS)
2026-12-27     slice      33e47d4     sign-off       --          --          --          0         0      --            2026-12-27-release-1.2
                                                                                                                        (release build, HOME
                                                                                                                        unset: FAIL, lvs,
                                                                                                                        Magic crashed)
2026-12-27     slice      33e47d4     sign-off       +0.479 ns   0           +0.024 ns   0         0      330,662 um2   2026-12-27-release-1.2
                                                                                                                        (release 1.2, clean
                                                                                                                        build, PASS)
2026-12-27     top        33e47d4     sign-off       +0.277 ns   0           +0.049 ns   0         0      284,534 um2   2026-12-27-release-1.2
                                                                                                                        (release 1.2, clean
                                                                                                                        build, PASS)
2026-12-27     both       33e47d4     --release      as above    0           as above    0         0      as above      2026-12-27-release-1.2
                                                                                                                        (PASS; --record, same
                                                                                                                        rows)
2026-12-27     top        trial       route          --          --          --          --        --     --            2026-12-27-release-1.2
                                                                                                                        (antenna trial, not
                                                                                                                        finished)
=============  =========  ==========  =============  ==========  ==========  ==========  ========  =====  ============  ===============================
