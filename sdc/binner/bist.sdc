# Bentong-BIN top level, memory BIST at the core clock

source sdc/binner/func.sdc

# The BIST controller's select registers switch every collar to its march
# engine. Holding them at 1 times the march paths into the macros alone,
# while functional mode times both sides of the collar muxes.
set_case_analysis 1 [get_pins {u_bist_controller/bist_select*/Q}]
