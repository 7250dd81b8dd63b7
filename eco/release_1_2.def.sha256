a7906754f8e011fd2f6b76d19dfa975cfa7dfa441941cf14bc4c4ef76aab49e1  build/flow/6_final.def
