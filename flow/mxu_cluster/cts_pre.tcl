# Clock tree set-up
# Clock nets are routed mostly on M5, whose resistance is under half of the platform's clock estimate.
set_wire_rc -clock -layer M5
