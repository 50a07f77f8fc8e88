# The 1.1 GHz grade (DWE_GRADE=1100): settings that differ from release 1.3,
# read after each level's own. The constraints take the grade's period and
# budgets from DWE_GRADE themselves (constraints/*.sdc).

# Clock tree
# The lane's repair after the tree sized every cell for slack and area,
# whichever ends failed, and gave back SLVT cells on the adder cone
# (u_sums.cand to u_magnitude.metric) that met at the time: 449 after
# placement, 374 after the tree in the grade's first build. Held to
# sizing up, the cone keeps them (runs/grade_1100_closure.rst).
ifeq ($(DESIGN_NAME),dwe_lane)
export TREE_REPAIR_KEEP_SIZES = 1
endif
