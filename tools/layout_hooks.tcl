# Settings that only laypnr takes, sourced by the layout scripts through LAYOUT_HOOKS

# On extracted wires laypnr's hold repair also pads ends that meet the margin, against crosstalk and
# variation (RSZ-9495). No limit asks for that, and at the engine it took 8,500 buffers.
set hold_options -hold_missed_only
