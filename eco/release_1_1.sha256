# Release 1.1's routed layouts and netlists, from the clean-clone make signoff of commit c4a4416
b8ba44153ea9f2ac18594eb0677c681eda5481b27a0f4a33aeb7b893fc132c0d  build/final/descan_resampler.def
6d6d706598c9259dd27071f77338f1152e39e35c44d2f525432dc14fa158ae48  build/final/descan_resampler.odb
9e0c05b17db69ba58d40ca78f2be61ec126c27da82e4819d4ef411929d146f09  build/final/descan_resampler.v
8841de224c509fce13834af8c6b8e9b9b6e26296ff352a05d4bd37bcddfa0185  build/final/descan_resampler.lef
b909d6f166feee2c03a0e7ac998f93f113fb676a1ef8cd39d516db6ad184fa4e  build/revb/final/descan_resampler.def
df0b7b157c85b5c9508c0a9d1336091246f4d228690a004513ecb944c3c17c75  build/revb/final/descan_resampler.odb
9b55a2167173f2633e511e6c7a1cc8f5a73ee7cc3ea8413e87f505f97a06a5a6  build/revb/final/descan_resampler.v
34fe012fa2d6c46596cae48e8712c7fbe48e215bb89ee64051bbf681cbcd139f  build/revb/final/descan_resampler.lef
