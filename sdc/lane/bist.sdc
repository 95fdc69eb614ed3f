# Lane, memory BIST mode

# The lane holds no memory, so BIST times it exactly as functional mode
source sdc/lane/func.sdc
