Runs
====

One row per run that decided something. Slack is at SS (0.63 V, 100 C) in
``func`` with 5% OCV and 30 ps of uncertainty, from the flow's own timer with
estimated wires unless the stage says otherwise. Area is standard cells plus
macros, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area (um2)
     - record
   * - r01, LANES = 4
     - placement
     - +47
     - 0
     - not run
     - not run
     - not run
     - 12,884 (synthesis)
     - ``r01_trial_placement.rst``
   * - r01, LANES = 2
     - placement
     - +68
     - 0
     - not run
     - not run
     - not run
     - 13,231
     - ``r01_trial_placement.rst``
   * - r02
     - routed, full sign-off
     - +47.5 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0
     - 13,642 (cells 10,051)
     - ``r02_first_full_pass.rst``
   * - r03, clean checkout
     - routed, full sign-off
     - +42.1 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 13,727 (cells 10,136)
     - ``r03_closure.rst``
   * - release 1.0, clean checkout
     - routed, full sign-off with the release bars
     - +42.1 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 13,727 (cells 10,136)
     - ``release_1.0.rst``
   * - r04, ECO 1 on the routed 1.0 layout, clean checkout
     - routed, full sign-off of 1.0 and 1.1
     - +42.1 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 13,730 (cells 10,139)
     - ``r04_eco1.rst``
   * - release 1.1, clean checkout
     - routed, full sign-off of 1.0 and 1.1 with the release bars
     - +42.1 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 13,730 (cells 10,139)
     - ``release_1.1.rst``
   * - r05, release 1.1 timed at 909 ps
     - routed 1.1 layout, own timing with extracted wires
     - -57.4
     - -8,086.9
     - met at SS and FF
     - not run
     - not run
     - 13,730 (1.1)
     - ``r05_grade_plan.rst``
   * - r06, the grade's layouts A to E
     - routed, sign-off in parts on the working tree
     - +43.1 to +46.1 (sign-off)
     - 0
     - +3.3 to +10.2 at FF (sign-off)
     - 0
     - 0
     - about 14,000
     - ``r06_grade.rst``
   * - r07, the grade, clean checkout
     - routed, full sign-off of the grade
     - +39.8 (sign-off)
     - 0
     - +10.4 at FF (sign-off)
     - 0
     - 0
     - 13,977 (cells 10,386)
     - ``r07_grade_record.rst``
   * - release 1.2, clean checkout
     - routed, full sign-off of 1.0, 1.1 and the grade with the release bars
     - +39.8 (sign-off, grade)
     - 0
     - +10.4 at FF (sign-off, grade)
     - 0
     - 0
     - 13,977 (cells 10,386, grade)
     - ``release_1.2.rst``
   * - r08, the four-lane derivative, working tree
     - routed, full sign-off of the derivative
     - +39.0 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 14,837 (cells 11,246)
     - ``r08_derivative.rst``
   * - release 2.0, clean checkout
     - routed, full sign-off of 1.0, 1.1, the grade and the derivative with
       the release bars
     - +39.0 (sign-off, derivative)
     - 0
     - +6.1 at FF (sign-off, derivative)
     - 0
     - 0
     - 14,837 (cells 11,246, derivative)
     - ``release_2.0.rst``
   * - r09, release 2.1 (metal-only), working tree
     - 23 nets routed again on M2 to M4, full sign-off of 2.1
     - +39.0 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0 (23 nets)
     - 0
     - 14,837 (cells 11,246, as 2.0)
     - ``r09_metal_eco.rst``
   * - release 2.1, clean checkout
     - routed, full sign-off of 1.0, 1.1, the grade, the derivative and 2.1
       with the release bars
     - +39.0 (sign-off, 2.1)
     - 0
     - +6.1 at FF (sign-off, 2.1)
     - 0
     - 0
     - 14,837 (cells 11,246, 2.1)
     - ``release_2.1.rst``
   * - r10, the deeper derivative, first layout
     - routed; sign-off's timing and electrical checks only
     - +50.1 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0
     - not recorded; ``electrical`` failed on ``cap_valid``
     - ``r10_s128.rst``
   * - r10, the deeper derivative, working tree
     - routed, full sign-off of the deeper derivative
     - +48.3 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0
     - 15,252 (cells 11,320)
     - ``r10_s128.rst``
   * - release 3.0, clean checkout
     - routed, full sign-off of 1.0, 1.1, the grade, the derivative, 2.1 and
       3.0 with the release bars
     - +48.3 (sign-off, 3.0)
     - 0
     - +6.4 at FF (sign-off, 3.0)
     - 0
     - 0
     - 15,252 (cells 11,320, 3.0)
     - ``release_3.0.rst``
   * - r11, first layouts of the mended sources
     - routed; LEFs compared with the released ones
     - not signed off
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded; every capture pin had moved
     - ``r11_reset_mend.rst``
   * - r11, 1.0, working tree
     - routed, full sign-off of 1.0
     - +37.9 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 0
     - 0
     - 13,692 (cells 10,101)
     - ``r11_reset_mend.rst``
   * - r11, 1.1 (ECO on the new 1.0), working tree
     - routed, full sign-off of 1.1
     - +37.9 (sign-off)
     - 0
     - +6.8 at FF (sign-off)
     - 0
     - 0
     - 13,695 (cells 10,104)
     - ``r11_reset_mend.rst``
   * - r11, grade with a buffer ahead of its core tree
     - routed, full sign-off of the grade
     - +8.2 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0
     - not recorded; core insertion 10.9 ps above 1.1's at SS
     - ``r11_reset_mend.rst``
   * - r11, grade, working tree
     - routed, full sign-off of the grade
     - +16.0 (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0
     - 14,025 (cells 10,434)
     - ``r11_reset_mend.rst``
   * - r11, derivatives with scattered spare islands
     - routed, full sign-off of 2.0 and 3.0
     - +34.7 (2.0), +31.7 (3.0) (sign-off)
     - 0
     - +2.4 (2.0), +5.8 (3.0) at FF (sign-off)
     - 0
     - 0
     - not recorded; the own spare check failed
     - ``r11_reset_mend.rst``
   * - r11, 2.0, working tree
     - routed, full sign-off of the derivative
     - +42.5 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 14,831 (cells 11,240)
     - ``r11_reset_mend.rst``
   * - r11, 2.1 (metal-only on the new 2.0), working tree
     - routed, full sign-off of 2.1
     - +42.5 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 14,831 (cells 11,240)
     - ``r11_reset_mend.rst``
   * - r11, 3.0, working tree
     - routed, full sign-off of the deeper derivative
     - +35.5 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0
     - 15,261 (cells 11,329)
     - ``r11_reset_mend.rst``
   * - r12, make signoff, clean checkout of the mended sources
     - routed, full sign-off of all six configurations (layouts equal to
       r11's); 2.1's own proof INCONCLUSIVE, so not signed off
     - +16.0 to +42.5 (sign-off; 1.0 +37.9)
     - 0
     - +5.8 at FF (sign-off, 2.0 and 2.1)
     - 0
     - 0
     - as r11
     - ``r12_clean_signoff.rst``
