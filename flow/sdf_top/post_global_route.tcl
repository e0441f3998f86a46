# Electrical repair behind the hold repair of global route
# Hold repair buffers a net whole, so a hold buffer in front of more than 8 sinks breaks IHP's fanout
# limit. The limits are repaired once more before detailed routing.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
