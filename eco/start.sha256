e1f2172e82dc6f0537f6cc3f1805dab6d6fe89e60a4a75d218a160e1d09a15a2  build/flow/final/mre.def
