63029682335858bd0b6e730ff04a8cedcbe2b4139208a9764498861b1bab0980  build/ralu_lane/final.gds
5a822b8a1a81cab69d4e7beaa71f3140a1311ce3e9225f4805d99294353c3175  build/ralu_slicer/final.gds
101a31f51947aae1b9bd7c8f0257bbf706c7e933bb11a45098d9a7d6ff40810f  build/ralu_top/final.gds
