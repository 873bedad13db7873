# Generic synthesis of the tracker partition, for a cell and flop count
read_slang --ignore-initial --top dir_tracker --blackboxed-module fakeregfile_64x64 -f @BUILD@/files.f
hierarchy -top dir_tracker
synth -top dir_tracker -flatten
tee -o @BUILD@/synth_stat.txt stat
