# HOLD REPAIR OF THE ECO STAGE
# Only the endpoints under the margin get cells, and no placed cell moves, so the routed wires stay.
repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
