# Speed grade

# The core period of the speed grade (release 4.0) at SS, in ps, which its layouts and hand-off take; the grade's
# sign-off configurations state the same period (scripts/check_grade_period.py compares them). Synthesis aims at the
# grade's goal of 625 ps.
GRADE_PERIOD_PS := 625
GRADE_SYNTH_PERIOD_PS := 625
