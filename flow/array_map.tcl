# the arrays become flip-flops here, ahead of the memory pass, which would merge ports at adjacent
# constant addresses into wider words and name the flip-flops after those words. addresses are cut
# to the array size first, as wreduce does later, so that a write past the end of a short array
# aliases into it as it did without this step.
wreduce {t:$memrd_v2} {t:$memwr_v2}
memory_collect
memory_map
