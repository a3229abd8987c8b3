# Speed grades
# GRADE=1000, the default, is the 1.0 GHz grade as released; GRADE=1100 has a 909 ps core
# period. A grade has its own constraints, design description, sign-off configuration and
# build folder. The RTL, the floorplan, the pins and the layout settings are shared.
# make signoff with no grade given signs off both.
SIGNOFF_GRADES := $(or $(GRADE),1000 1100)
GRADE ?= 1000
ifeq ($(GRADE),1000)
GRADE_SUFFIX :=
GRADE_BUILD := build
CORE_PERIOD_PS := 1000
CORE_PERIOD_NS := 1.0
START_UTILIZATION := 54
else ifeq ($(GRADE),1100)
GRADE_SUFFIX := _1100
GRADE_BUILD := build/grade_1100
CORE_PERIOD_PS := 909
CORE_PERIOD_NS := 0.909
START_UTILIZATION :=
else
$(error GRADE is 1000 or 1100, not "$(GRADE)")
endif

# The fabric clock runs at 500 MHz at every grade
FABRIC_PERIOD_NS := 2.0

# The starting utilization is held at the grade whose synthesis froze the outline, and
# reported at the others
export START_UTILIZATION

BUILD ?= $(GRADE_BUILD)
SIGNOFF_NAME := rcmd$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
DESIGN_FILE := design$(GRADE_SUFFIX).json
FUNC_SDC := constraints/rcmd$(GRADE_SUFFIX)_func.sdc
SHIFT_SDC := constraints/rcmd$(GRADE_SUFFIX)_shift.sdc

# Every file that a mode's constraints read, for the stamps of the stages that read them
FUNC_SDC_FILES := $(FUNC_SDC) $(filter-out $(FUNC_SDC),constraints/rcmd_func.sdc)
SHIFT_SDC_FILES := $(SHIFT_SDC) $(filter-out $(SHIFT_SDC),constraints/rcmd_shift.sdc)
