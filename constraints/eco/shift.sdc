# Mode shift of release 1.2, as in release 1.0 (no functional port budget)

source constraints/shift.sdc
