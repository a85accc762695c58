/* -----------------------------------------------------------------------------
 * lielupe_model.h
 * Interfaces of the bit-exact reference model
 * -------------------------------------------------------------------------- */
#ifndef LIELUPE_MODEL_H
#define LIELUPE_MODEL_H

#include <stdint.h>

#define MODEL_NUM_RB_MAX 273
#define MODEL_RE_PER_RB  12

typedef struct {
    int32_t re;
    int32_t im;
} model_complex_t;

/* Register fields as software writes them */
typedef struct {
    unsigned enable;
    unsigned clear;
    unsigned num_rb;
    unsigned port_mask;
    unsigned forget_shift;
    unsigned diag_load;
    unsigned shrink_shift;
    unsigned out_shift;
} model_cfg_t;

/* One RB of work for the solve engine, as solve_job_t in the RTL */
typedef struct {
    unsigned        rb;
    unsigned        port_mask;
    unsigned        out_shift;
    unsigned        exponent;
    int32_t         r_diag[4];
    model_complex_t r_off[6];   /* (1,0) (2,0) (2,1) (3,0) (3,1) (3,2) */
    model_complex_t h[16];      /* 4 x antenna + port */
} model_job_t;

/* The 512-bit record; word[0] holds bits 31:0 */
typedef struct {
    uint32_t word[16];
} model_record_t;

/* ---------------------------------------------------------------------------
 * Front end: DMRS input, LS, covariance and tracker
 * ------------------------------------------------------------------------- */
typedef struct model_front model_front_t;

model_front_t *front_create(void);
void           front_destroy(model_front_t *front);

/* Core reset: clears the tracker's validity and the open symbol */
void front_core_reset(model_front_t *front);

/* A start-of-symbol beat; cfg is the configuration level at that beat */
void front_start_symbol(model_front_t *front, const model_cfg_t *cfg, uint32_t c_init);

/* One element beat; returns 1 and fills job when it completes an RB.
 * saturated is set to 1 when any product of that RB saturated. */
int  front_element(model_front_t *front, const uint32_t data[4], model_job_t *job,
                   unsigned *saturated);

/* Event counts since the last core reset, as the status registers count them */
typedef struct {
    unsigned long symbols;
    unsigned long symbol_aborts;
    unsigned long orphan_elements;
    unsigned long front_saturations;
} model_front_status_t;

void front_status(const model_front_t *front, model_front_status_t *status);

/* ---------------------------------------------------------------------------
 * Solve engine and record packing
 * ------------------------------------------------------------------------- */
/* Returns 1 when any product of this job saturated */
unsigned solve_job(const model_job_t *job, model_record_t *record);

#endif
