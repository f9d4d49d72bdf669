/* Exhaustive comparison of two combinational cones */

#include <inttypes.h>
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <time.h>

typedef uint64_t word __attribute__((vector_size(64)));

#define WORDS 8
#define LANE_BITS 9

#include CONES

#if CONE_INPUTS > 48
#error "too many inputs to enumerate"
#endif

struct job {
    uint64_t first, last;  /* blocks of 2^LANE_BITS patterns */
    uint64_t fail_block;
    int fail_output, fail_lane;
};

static volatile int stop;
static uint64_t done_blocks;
static pthread_mutex_t progress_lock = PTHREAD_MUTEX_INITIALIZER;

/* Build the AVX2 copy where the machine has it, and the plain one for the rest */
__attribute__((target_clones("avx2", "default")))
static int block_differs(const word *inputs, word *difference)
{
    uint64_t any = 0;
    int output, lane;
    compare(inputs, difference);
    for (output = 0; output < CONE_OUTPUTS; output++)
        for (lane = 0; lane < WORDS; lane++)
            any |= difference[output][lane];
    return any != 0;
}

static void *run(void *argument)
{
    struct job *job = argument;
    word inputs[CONE_INPUTS + 1], difference[CONE_OUTPUTS];
    uint64_t block, step = 0;
    int index, lane, output;

    /* Fill the patterns of the lowest inputs within a word */
    for (index = 0; index < CONE_INPUTS && index < LANE_BITS; index++) {
        word pattern = {0};
        for (lane = 0; lane < (1 << LANE_BITS); lane++)
            if ((lane >> index) & 1)
                pattern[lane / 64] |= 1ull << (lane % 64);
        inputs[index] = pattern;
    }

    for (block = job->first; block < job->last && !stop; block++) {
        for (index = LANE_BITS; index < CONE_INPUTS; index++)
            inputs[index] = (word){0} - ((block >> (index - LANE_BITS)) & 1);
        if (block_differs(inputs, difference)) {
            for (output = 0; output < CONE_OUTPUTS; output++)
                for (lane = 0; lane < (1 << LANE_BITS); lane++)
                    if ((difference[output][lane / 64] >> (lane % 64)) & 1) {
                        job->fail_block = block;
                        job->fail_output = output;
                        job->fail_lane = lane;
                        stop = 1;
                        goto out;
                    }
        }
        if (++step == 1 << 12) {
            pthread_mutex_lock(&progress_lock);
            done_blocks += step;
            pthread_mutex_unlock(&progress_lock);
            step = 0;
        }
    }
out:
    pthread_mutex_lock(&progress_lock);
    done_blocks += step;
    pthread_mutex_unlock(&progress_lock);
    return NULL;
}

int main(int argc, char **argv)
{
    int threads = argc > 1 ? atoi(argv[1]) : 4, index;
    uint64_t total = CONE_INPUTS > LANE_BITS ? 1ull << (CONE_INPUTS - LANE_BITS) : 1;
    time_t start = time(NULL), last_report = start;
    pthread_t handles[64];
    struct job jobs[64];

    if (threads < 1 || threads > 64) {
        fprintf(stderr, "usage: exhaust [THREADS]\n");
        return 2;
    }
    printf("exhaust: %d inputs, %d outputs, %d and %d ANDs, 2^%d patterns on %d threads\n", CONE_INPUTS,
           CONE_OUTPUTS, CONE_ANDS, CONE_INPUTS, threads);
    fflush(stdout);
    for (index = 0; index < threads; index++) {
        jobs[index] = (struct job){total * index / threads, total * (index + 1) / threads, 0, -1, 0};
        pthread_create(&handles[index], NULL, run, &jobs[index]);
    }

    /* Report progress about once a minute */
    while (1) {
        struct timespec pause = {0, 200000000};
        uint64_t done;
        nanosleep(&pause, NULL);
        pthread_mutex_lock(&progress_lock);
        done = done_blocks;
        pthread_mutex_unlock(&progress_lock);
        if (done >= total || stop)
            break;
        if (time(NULL) - last_report >= 60) {
            last_report = time(NULL);
            printf("exhaust: %.1f%% after %ld s\n", 100.0 * done / total, (long)(last_report - start));
            fflush(stdout);
        }
    }
    for (index = 0; index < threads; index++)
        pthread_join(handles[index], NULL);

    for (index = 0; index < threads; index++) {
        struct job *job = &jobs[index];
        int bit;
        if (job->fail_output < 0)
            continue;
        printf("exhaust: FAIL, %s differs where these inputs are 1, the others 0:\n",
               cone_output_names[job->fail_output]);
        for (bit = 0; bit < CONE_INPUTS; bit++) {
            unsigned value = bit < LANE_BITS ? (job->fail_lane >> bit) & 1
                                             : (unsigned)((job->fail_block >> (bit - LANE_BITS)) & 1);
            if (value)
                printf("exhaust:   %s\n", cone_input_names[bit]);
        }
        return 1;
    }
    printf("exhaust: PASS, all 2^%d patterns agree on %d outputs in %ld s\n", CONE_INPUTS, CONE_OUTPUTS,
           (long)(time(NULL) - start));
    return 0;
}
