# LAYER RESERVE
# A tenth of each layer is kept back in global routing, in place of the
# platform's quarter. The channels run at about half of M3 and a third of the
# other layers, so a larger reserve only pushes nets over the middle columns,
# where no horizontal track exists (run bank-R10).
set_global_routing_layer_adjustment M2-M5 0.10
