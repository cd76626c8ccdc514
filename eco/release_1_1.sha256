0dc369511b5fd28e0c7fddf6e5e73a5d7734c01eeb57c362d1fe47e46692c46d  6_final.def
