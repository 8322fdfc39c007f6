# ============================================================================
# rfd_grade.sdc : clock period and partition budgets by speed grade
# ============================================================================

# The grade comes from RFD_GRADE, which each sign-off configuration sets
# for its modes and make passes to the layout. A reader that sets none,
# such as a hand-off SDC read alone, gets the 1.0667 GHz grade.
set speed_grade [expr {[info exists ::env(RFD_GRADE)] ? $::env(RFD_GRADE) : "1067"}]

# Period and partition budgets in ps. The partition's data ports give the
# top's side 60% of the period, and its outputs also the derates of the
# flat path, which follow the insertion delays and not the period
# (Gwalior-RFD Partition Port Budgets, sections 1 and 4).
switch -- $speed_grade {
  1067 {
    set clock_period 937.4
    set top_share    562
    set output_ocv   50
  }
  1200 {
    set clock_period 833.3
    set top_share    500
    set output_ocv   50
  }
  default {
    error "rfd_grade.sdc: no speed grade $speed_grade"
  }
}
