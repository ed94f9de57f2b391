# Flat synthesis would merge the equal registers of the eight memory ports
# and of the reset regions into one flop for the whole die, and each of them
# must sit in its own channel or region. Bit cells keep the attribute, which
# a multi-bit flop with equal inputs would lose to its own bits.
simplemap {vdsp_memory_port*/t:$*dff*} {vdsp_reset*/t:$*dff*}
setattr -set keep 1 {vdsp_memory_port*/t:$_*DFF*} {vdsp_reset*/t:$_*DFF*}

