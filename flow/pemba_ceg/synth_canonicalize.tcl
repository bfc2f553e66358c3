# The partition is hardened with its default parameters, and the netlist readers of the later
# stages take no parameters on a black box.
setparam -unset CODEWORDS_IN_FLIGHT t:ceg_stream
