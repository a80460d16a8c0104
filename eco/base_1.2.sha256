6d2bf3395cb2ccc266bcd784be1246757730e3e7e35ebd646070a8879e93fa3f  final.def
