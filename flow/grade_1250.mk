# ============================================================================
# grade_1250.mk: flow settings of the 1.25 GHz grade
# ============================================================================
# Included last by config.mk with GRADE = 1250, so each line here replaces
# the 1.0 GHz grade's setting of the same stage. The grade now takes every
# layout setting of config.mk, hold repair on the guides included. Its
# constraints and synthesis libraries are chosen in the Makefile.
