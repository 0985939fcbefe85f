56fd30a79a58ad679ea0989685a1e62de8803fc4e82a01aeed63a92f0601dea5  build/ppe_l4/6_final.def
