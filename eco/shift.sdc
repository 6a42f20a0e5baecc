# units: ps and fF

# The shift mode's tester budget (40% of the shift period on every port) is the same in both revisions.
source constraints/shift.sdc
