# GRADE: 1.2 GHZ
# Read before func.sdc and shift.sdc.

# CLOCK
set grade_period 833

# PORT BUDGETS (ps outside the slice's pins, from the mean clock arrival)
# The specification's budgets at this grade, scaled with the period from the release's, since the LLC
# pipeline and the mesh stop run on the same faster clock. Test ports take 40% of the period (func.sdc).
set grade_budget [dict create request 336 snoop 415 register 442]
