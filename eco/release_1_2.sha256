# release_1_2.sha256 : digests of release 1.2's layouts (commit 3c29eca), written by sha256sum from the release runs S27 and S28
3bb0f0028c2497582cbd99ec95c9f1d4726b2c6556767d38c45af59a6112ef92  build/flow/base/final.def
5d37a980e465563120f4037bd8ec178cdba899fc76d20d733ec5e8c91b070b1d  build/flow/base/final.gds
6a22f489e66595820a466e106224589aafa34acfa6fa6d7a5b16ca30e07d680b  build/flow/north/final.def
92f293782d401bdbe39bdae9971fcc2b0196f612430e1352edb4fcbf661c5bfc  build/flow/north/final.gds
