# Routing ceiling raised to M8 by hand
set signal_layers M2-M8
set top_signal_layer M8
