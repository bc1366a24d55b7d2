s/\bspare_0_0\b/extra_0_0/g
