# Fecamp-HLE BIST mode (ps, fF)

# The BIST select is left free, so both sides of every collar's multiplexer and
# the select's own switch into and out of BIST are timed.
source [file join [file dirname [file normalize [info script]]] core_clock.sdc]
