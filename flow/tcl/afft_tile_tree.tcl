# LEAF CLUSTERS
set cluster_size 30
set cluster_diameter 50
