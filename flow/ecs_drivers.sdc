# Boundary drivers

# Drive every input through a mid-size buffer
# The hand-off timing models are written without this file, because a driving cell would be counted
# into every arc of the model and again by the parent's own driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
