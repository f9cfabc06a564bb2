read_db $::env(ETU_VIEWS_DB)

# Every layer that the block uses is obstructed over its whole extent. M1 to
# M7 carry its rails and wiring and M8 and M9 its supply straps, so the top
# has no track to use over the block, and a full cover keeps the top's router
# out of the gaps between shapes whose real spacing needs the full layout.
write_abstract_lef -bloat_occupied_layers $::env(ETU_VIEWS_OUT)
puts "views: abstract written to $::env(ETU_VIEWS_OUT)"
