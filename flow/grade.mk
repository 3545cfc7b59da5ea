# SPEED GRADE
# GRADE = 1100 builds the 1.1 GHz grade, with build folders, constraints and
# sign-off configurations of its own. Without it the 1.0 GHz grade builds.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# SPARE CELLS
# The grade carries spare cells. SPARES = 0 leaves them out and builds
# release 1.2's layouts, in build folders of their own.
SPARES ?= 1
BUILD_SUFFIX := $(GRADE_SUFFIX)$(if $(GRADE),$(if $(filter 0,$(SPARES)),_base))
SPARE_SETTING := $(if $(GRADE),SPARES=$(SPARES))
