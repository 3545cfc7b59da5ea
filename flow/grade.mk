# SPEED GRADE
# GRADE = 1100 builds the 1.1 GHz grade, with build folders, constraints and
# sign-off configurations of its own. Without it the 1.0 GHz grade builds.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
