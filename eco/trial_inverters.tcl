# two spare inverters of cluster 17 in series ahead of the data pin of
# u_counters.clear_pending[1], 3.8 um from the cluster. On the release layout
# that pin had +537 ps of setup slack at SS and +49 ps of hold slack at FF,
# so the pair's delay costs nothing, and the function stays as it was.
set load {u_counters.clear_pending\[1\]$_SDFF_PP0_/D}
set net [[[eco_pin $load] getNet] getName]
eco_connect spare_17_inv0/A $net
eco_connect spare_17_inv0/Y eco_trial_inverted
eco_connect spare_17_inv1/A eco_trial_inverted
eco_connect spare_17_inv1/Y eco_trial_restored
eco_connect $load eco_trial_restored
