# VT RECOVERY
# Times in ps. An SLVT logic cell goes back to LVT where the slow corner's setup slack through it stays above the
# margin that repair keeps after the tree and at global route.
set recovery_setup_margin 10
set recovery_flavours {_ASAP7_75t_SL _ASAP7_75t_L}
