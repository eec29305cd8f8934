# Written by flow/eco_frozen.py from the ECO stage's reports (make eco1-frozen)
[frozen]
start = "build/fec_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds 17 registers, which join the clock tree as new sinks, and 2 leaf buffers that clock them, and it removes the 62 cells of the old next-state logic of the changed response registers, which its new cones leave without a load. The lists are the ECO stage's own."
except = [
    "discarded_count\\[0\\]$_DFFE_PN0P_",
    "discarded_count\\[1\\]$_DFFE_PN0P_",
    "discarded_count\\[2\\]$_DFFE_PN0P_",
    "discarded_count\\[3\\]$_DFFE_PN0P_",
    "discarded_count\\[4\\]$_DFFE_PN0P_",
    "discarded_count\\[5\\]$_DFFE_PN0P_",
    "discarded_count\\[6\\]$_DFFE_PN0P_",
    "discarded_count\\[7\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[0\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[1\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[2\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[3\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[4\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[5\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[6\\]$_DFFE_PN0P_",
    "u_config.unframed_count\\[7\\]$_DFFE_PN0P_",
    "u_input.discarding$_DFFE_PN0P_",
    "eco1_clock_leaf_0",
    "eco1_clock_leaf_1",
    "_16443_",
    "_16447_",
    "_16522_",
    "_16523_",
    "_16524_",
    "_16525_",
    "_16529_",
    "_16621_",
    "_16622_",
    "_16623_",
    "_16674_",
    "_16675_",
    "_16679_",
    "_16682_",
    "_16728_",
    "_16729_",
    "_16730_",
    "_16745_",
    "_16758_",
    "_16759_",
    "_16775_",
    "_16776_",
    "_16778_",
    "_16779_",
    "_16836_",
    "_16879_",
    "_16882_",
    "_17125_",
    "_17171_",
    "_17172_",
    "_17173_",
    "_17216_",
    "_17219_",
    "_17265_",
    "_17267_",
    "_17313_",
    "_17314_",
    "_17315_",
    "_17318_",
    "_17362_",
    "_17363_",
    "_17364_",
    "_17365_",
    "_17368_",
    "_17414_",
    "_17415_",
    "_17416_",
    "_17459_",
    "_17462_",
    "_17464_",
    "_17507_",
    "_17508_",
    "_17509_",
    "_17510_",
    "_17511_",
    "_21620_",
    "_21621_",
    "_21622_",
    "place10281",
    "place10285",
    "place10286",
    "place10287",
]
