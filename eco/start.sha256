b26267ae4ae276ce87e6bde32f549390ef5cc1fd08f540d9a091b18bc6702468  build/trk_partition/final.def
9603a16ce58a8a497febeef1f642a009e1eca8785954557cd3abbf16396425d9  build/tiller_trk/final.def
