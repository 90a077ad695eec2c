# The pin layers are written out because the flow clears IO_PLACER_H and IO_PLACER_V before this stage.
place_pins -hor_layers M4 -ver_layers M5
