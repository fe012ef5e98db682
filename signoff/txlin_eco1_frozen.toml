# ============================================================================
# txlin_eco1_frozen.toml  Frozen table of release 1.1 (generated)
# ============================================================================

# Written by eco/frozen_table.py from the patch of the eco1 stage, which
# fails when this file differs from the one it writes.

[frozen]
start  = "build/txlin/final/txlin.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the held slope registers as clock sinks on the nearest clk_ring leaf and sweeps the gates of the old cones that the patch leaves without a load"
except = [
    # New held slope registers, scan flops on the nearest clk_ring leaf
    'u_ring_node.held_slope*0*_reg',
    'u_ring_node.held_slope*1*_reg',
    'u_ring_node.held_slope*10*_reg',
    'u_ring_node.held_slope*2*_reg',
    'u_ring_node.held_slope*3*_reg',
    'u_ring_node.held_slope*4*_reg',
    'u_ring_node.held_slope*5*_reg',
    'u_ring_node.held_slope*6*_reg',
    'u_ring_node.held_slope*7*_reg',
    'u_ring_node.held_slope*8*_reg',
    'u_ring_node.held_slope*9*_reg',
    # Gates of the old cones without a load after the patch, swept
    '_111787_',
    '_111795_',
    '_111802_',
    '_111803_',
    '_111810_',
    '_111811_',
    '_111821_',
    '_111822_',
    '_111823_',
    '_111824_',
    '_111825_',
    '_111869_',
    '_111870_',
    '_111871_',
    '_111873_',
    '_111874_',
    '_111882_',
    '_111884_',
    '_111888_',
    '_111889_',
    '_111891_',
    '_111892_',
    '_111893_',
    '_111920_',
    '_111922_',
    '_111924_',
    '_111929_',
    '_111930_',
    '_111932_',
    '_111935_',
    '_111936_',
    '_111937_',
    '_111938_',
    '_111967_',
    '_111974_',
    '_111975_',
    '_111976_',
    '_111980_',
    '_111981_',
    '_112009_',
    '_112043_',
    '_112045_',
    '_112046_',
    '_112047_',
    '_112049_',
    '_112053_',
    '_112056_',
    '_112057_',
    '_112058_',
    '_112059_',
    '_112090_',
    '_112091_',
    '_112094_',
    '_112098_',
    '_112099_',
    '_112102_',
    '_112103_',
    '_112104_',
    '_112107_',
    '_112109_',
    '_112110_',
    '_112111_',
    '_112139_',
    '_112168_',
    '_112170_',
    '_112173_',
    '_112176_',
    '_112177_',
    '_112178_',
    '_112209_',
    '_112210_',
    '_112212_',
    '_112215_',
    '_112216_',
    '_112217_',
    '_112218_',
    '_112256_',
    '_112257_',
    '_112288_',
    '_112291_',
    '_112292_',
    '_112293_',
    '_112298_',
    '_112299_',
    '_112327_',
    '_112332_',
    '_112333_',
    '_112338_',
    '_112339_',
    '_112344_',
    '_112345_',
    '_112349_',
    '_112350_',
]
