# Timer settings of the engine's timing views

# Inputs of one gate that share a net are timed one at a time, as OpenSTA times them in the flat
# timing and at sign-off. Timed as switching together, they moved some input checks of the
# views by up to 11 ps from the routed engine.
set_joint_inputs 0
