# Frozen table of sf_top_eco1 on the 1.0 start of release run r21, written by
# eco/frozen_table.py from the ECO's lists of removed gates and new clock sinks

[frozen]
start  = "build/sf_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "slice_fence[0]$_SDFFE_PN0P_", "slice_fence[1]$_SDFFE_PN0P_", "slice_fence[2]$_SDFFE_PN0P_", "slice_fence[3]$_SDFFE_PN0P_",
    "slice_fence[4]$_SDFFE_PN0P_", "slice_fence[5]$_SDFFE_PN0P_", "slice_fence[6]$_SDFFE_PN0P_", "slice_fence[7]$_SDFFE_PN0P_",
    "place3741", "place3755", "place3742", "place3756",
    "_14641_", "_14632_", "_14622_", "_14616_",
    "_14608_", "_14602_", "_14594_", "_14588_",
    "_14634_", "_14640_", "_14625_", "_14631_",
    "_14620_", "_14621_", "hold5349", "_14615_",
    "_14606_", "_14607_", "hold5133", "_14601_",
    "_14592_", "_14593_", "_14586_", "hold5985",
    "_14633_", "_14635_", "_14639_", "_14624_",
    "_14626_", "_14630_", "_14619_", "hold6011",
    "_14614_", "_14605_", "hold6022", "_14600_",
    "_14591_", "_14585_", "_14587_", "_14638_",
    "_14629_", "_14618_", "_14613_", "_14599_",
    "_14590_", "hold5984", "_14628_", "_14617_",
    "_14612_", "_14598_", "_14589_", "_14627_",
    "_14611_", "_14597_"
]
reason = "the 8 fence registers are new sinks of the core clock tree, and the 58 start gates were left without a load when the changed registers took their new cones, so the ECO removes them (eco/insert.tcl)"
