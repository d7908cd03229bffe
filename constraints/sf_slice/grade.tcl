# GRADE: THE 943 PS RELEASE
# Read before func.sdc and shift.sdc.

# CLOCK
set grade_period 943

# PORT BUDGETS (ps outside the slice's pins, from the mean clock arrival)
# The specification's budgets: requests and responses beside the LLC pipeline, snoop messages and answers
# to and from the mesh stop, and the register port. Test ports take 40% of the period (func.sdc).
set grade_budget [dict create request 380 snoop 470 register 500]
