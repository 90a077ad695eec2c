# CLOCK MUX SELECT
# The mux cells take debug_mode from a buffer of their own, on a dont-touch
# net. The strap's main net can then be buffered by port buffering and repair,
# which cannot move a pin of a dont-touch cell (RSZ-3006).
insert_buffer -net debug_mode -load_pins [get_pins {u_clock_mux/u_select_inv/A u_clock_mux/u_mux/B2}] \
  -buffer_cell BUFx2_ASAP7_75t_R -buffer_name u_clock_mux_select -net_name clock_mux_select
set_dont_touch [get_nets -of_objects [get_pins u_clock_mux/u_select_inv/A]]

# CLOCK MUX
# Held before the floorplan's own timing repair, which would otherwise resize
# or swap the mux cells.
set_dont_touch [get_cells {u_clock_mux/u_mux u_clock_mux/u_select_inv}]
