# once the SRAM checks were derated, the builder's own clusters came out
# small on release 1.4's placement: 639 leaves and 809 buffers against
# release 1.3's 469 and 550, 4.22 mW of clock power and 67.32 mW in all,
# over the 67 mW goal. Leaves filled up to 32 sinks gave 478 leaves, 3.69 mW
# and 66.55 mW, with setup and hold met
set sink_cluster_size 32
