26c4ee9a4155a3efe66899bc7c1fcfc2fbdf03f4a10b3d9ce6fb58e45531bbf9  build/ppe_l4/6_final.def
