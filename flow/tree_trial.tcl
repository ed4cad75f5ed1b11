# TREE TRIAL
# The clock tree stage on the placed layout in SSU_BUILD with the cells and passes
# of one trial, named by SSU_TREE_TRIAL. The stage trial takes the level's own
# passes. The stage reports the spread of the high
# phase over the core clock pins as built, after its passes and at its end.
set trial $::env(SSU_TREE_TRIAL)
set buffers {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
switch -- $trial {
    release_2_0 {
        set cts_cells [concat $buffers {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
        set tree_passes {}
    }
    buffers {
        set cts_cells $buffers
        set tree_passes {}
    }
    sized {
        set cts_cells $buffers
        set tree_passes {size}
    }
    balanced {
        set cts_cells $buffers
        set tree_passes {size balance}
    }
    stage {
        set cts_cells $buffers
    }
    release_2_1_passes {
        set cts_cells $buffers
        set tree_passes {latency size balance lead}
    }
    release_2_1_trim {
        # Release 2.1's order, with the latency trim measured at each branch's first cell
        set cts_cells $buffers
        set tree_passes {latency size balance}
        set trial_trim_at first_cell
    }
    no_late {
        set cts_cells $buffers
        set tree_passes {size balance latency lead}
    }
    default {
        error "tree trial: unknown trial '$trial'"
    }
}
source flow/cts.tcl
