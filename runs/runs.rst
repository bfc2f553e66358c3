====
Runs
====

One row for each flow run that decided something. Slack figures are at SS
(0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty; before the clock
tree they use ideal clocks.

=====  =============  ===============  =======  ======  ========  ==========  =====  ==========================
run    level          stage reached    WNS ps   TNS ps  hold ps   overflow    DRC    area (cells, utilization)
=====  =============  ===============  =======  ======  ========  ==========  =====  ==========================
r1     ceg_stream     global place     +41.1    0       +12.0     not routed  n.a.   32,104 cells, 44.0%
r2     pemba_ceg      global place     +149.8   0       +24.2     0 (trial)   n.a.   spine 15,449 cells, 17.0%
r3     ceg_stream     final            -26.0    -89.8   +1.2 FF   0           0      35,316 cells, 46.8%
r4     ceg_stream     sign-off (OPEN)  +40.8    0       +4.3 FF   0           0      35,494 cells, 47.9%
r5     pemba_ceg      sign-off (FAIL)  +84.9    0       +9.1 FF   0           0      spine 16,393 cells, 18.5%
r6     ceg_stream     sign-off (PASS)  +45.2    0       +4.6 FF   0           0      35,040 cells, 49.9%
r7     pemba_ceg      sign-off (PASS)  +112.9   0       +6.6 FF   0           0      spine 16,199 cells, 19.1%
r8     pemba_ceg      sign-off (PASS)  +88.7    0       +10.5 FF  0           0      spine 16,693 cells, 19.3%
r9     both           make signoff     +45.2    0       +4.6 FF   0           0      as r6 and r8 (PASS)
r10    both           sign-off (PASS)  +45.2    0       +4.6 FF   0           0      as r6 and r8, outline limits
r11    ceg_stream     ECO (FAIL)       +43.7    0       +4.0 FF   0           0      +493 cells, slew and hold
r12    ceg_stream     ECO (PASS)       +44.1    0       +6.4 FF   0           0      35,547 cells (+507), 50.3%
r13    pemba_ceg      ECO (PASS)       +88.7    0       +10.5 FF  0           0      spine 16,693 cells, as r8
r14    all four       make signoff     +44.1    0       +4.6 FF   0           0      as r6, r8, r12, r13 (PASS)
r15    all four       make signoff     +44.1    0       +4.6 FF   0           0      release 1.0, as r14 (PASS)
r16    all four       make signoff     +44.1    0       +4.6 FF   0           0      ec2906b, as r15 (PASS)
r17    both           hand-off views   +44.1    0       +4.6 FF   0           0      r15's databases, views checked
r18    all four       make signoff     +44.1    0       +4.6 FF   0           0      release 1.0.1, as r15 (PASS)
r19    all four       sign-off (PASS)  +44.1    0       +4.6 FF   0           0      r18's databases, power on the window
r20    ceg_stream_lp  sign-off (PASS)  +42.7    0       +6.3 FF   0           0      35,384 cells, 50.2%, flat hold -0.3 ps
r21    ceg_stream_lp  clock tree       +40.4    0       +9.9 FF   0 (trial)   n.a.   tree trials a to j at the tree stage
r22    ceg_stream_lp  sign-off (FAIL)  +32.6    0       +3.7 FF   0           0      33,650 cells, 48.5%, 37.13 mW, record only
r23    ceg_stream_lp  sign-off (PASS)  +34.7    0       +5.4 FF   0           0      33,997 cells, 48.7%, 37.26 mW
r24    pemba_ceg_lp   sign-off (FAIL)  +95.3    0       +0.4 FF   0           0      168.66 mW, spine 19.64 mW, record only
r25    all four       make signoff     +44.1    0       +4.6 FF   0           0      release 1.0.2, top spine 16,799 cells (PASS)
r25    pemba_ceg_eco  sign-off (PASS)  +92.3    0       +12.5 FF  0           0      new top, 232.97 mW, views check missed
r25    pemba_ceg_lp   sign-off (PASS)  +86.9    0       +3.2 FF   0           0      with the mend, 168.63 mW, spine 19.61 mW
r26    pemba_ceg_eco  sign-off (PASS)  +96.6    0       +12.0 FF  0           0      spine 17,776 cells, port buffers at pins
r26    all four       make signoff     +44.1    0       +4.6 FF   0           0      release 1.0.2 at 29eac8d, one clean run (PASS)
=====  =============  ===============  =======  ======  ========  ==========  =====  ==========================
