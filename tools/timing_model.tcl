# Place-and-route settings for the timing model session

# laypnr times the inputs of a gate that carry one signal as switching together. OpenSTA,
# which sign-off and the chip's timing use, times each input alone, so the model is written
# that way too, or its wrapper and ring hold arcs differ from the block's by up to 14 ps.
set_joint_inputs 0
