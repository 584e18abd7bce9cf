# settings of the 1.0 GHz speed grade of the INT16 revision, taken only in its build (GRADE_SETTINGS);
# the clock periods come from CLK_PERIOD_PS in the constraints
