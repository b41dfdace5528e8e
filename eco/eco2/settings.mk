ECO_MODE := metal
ECO_UNIT := u_ahb
