5bed25caa73bdb70d53b5b8e5d6e917bbba36aaedf285ebe50b54232ccad621b  build/ppe_l4/6_final.def
