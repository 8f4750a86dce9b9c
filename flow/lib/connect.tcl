# Cells added by repair and timing-driven placement come without supplies.
global_connect
