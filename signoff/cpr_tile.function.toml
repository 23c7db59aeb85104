[power]
workload = "test=random"           # random symbols with idle gaps and offset changes, the tile's busiest run
