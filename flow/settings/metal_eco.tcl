# access-error fix in metal on the base's spares
# 0 takes the clusters nearest to each join, 1 skips the nearest
set metal_eco_cluster_choice 0
set metal_eco_iterations 10
set metal_eco_passes 3
