set frozen_core_size {239.22 149.58}
